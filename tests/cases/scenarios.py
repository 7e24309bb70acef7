#!/usr/bin/env python3
# Elche-PNI test scenarios

import argparse
import collections
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

from ring_master import (MASK, TWIDDLE, SINE, CTRL, STATUS, FREQ, PHASE_START, STEP, MATRIX_I, MATRIX_Q, DC,
                         UNDERFLOW_COUNT, BLOCK_CYCLES_MAX, REGISTER_NAMES)
from table_words import mask_word, sine_word, twiddle_word
from timeline import Bench, GenerationError
import checks

STEP_R10 = 0x0019999A
RESET_VALUES = {
    CTRL: 0, STATUS: 0, FREQ: 0, PHASE_START: 0, STEP: STEP_R10, MATRIX_I: 0x00004000,
    MATRIX_Q: 0x40000000, DC: 0, UNDERFLOW_COUNT: 0, BLOCK_CYCLES_MAX: 0,
}
FIELD_MASKS = {CTRL: 0x1, FREQ: 0xFFFFFFFF, PHASE_START: 0xFFFFFFFF, STEP: 0x1FFFFFF,
               MATRIX_I: 0xFFFFFFFF, MATRIX_Q: 0xFFFFFFFF, DC: 0xFFFFFFFF}
BLOCK_LIMIT = 2560

# Samples after this many clk edges from the acceptance of an ENABLE write
# could use block 0. Runs that load only the sine table stop the stream there.
NOISE_FREE_EDGES = 2400


def log(text):
    print(text, flush=True)


# Common steps

def power_up(bench):
    # Assert both resets together from the random start state
    yield bench.clk(3 + bench.rng.randrange(6))
    times = bench.reset(core=True, ring=True, at=bench.now + bench.rng.randrange(60, 880))
    yield bench.at_time(max(times["core"], times["ring"]))
    yield bench.ring_edges(8)


def load_tables(bench, mask=True, twiddle="even", sine=True, profile=None):
    # Queue table writes and return the last one
    profile = profile or {}
    last = None
    if mask:
        for index in range(256):
            last = bench.ring.write(MASK + index, mask_word(index, **profile), label="mask load", expect_error=0)
    if twiddle:
        step = 2 if twiddle == "even" else 1
        for index in range(0, 256, step):
            last = bench.ring.write(TWIDDLE + index, twiddle_word(index), label="twiddle load", expect_error=0)
    if sine:
        for index in range(256):
            last = bench.ring.write(SINE + index, sine_word(index), label="sine load", expect_error=0)
    return last


def configure(bench, settings):
    last = None
    for address, data in settings:
        last = bench.ring.write(address, data, label="set " + REGISTER_NAMES[address], expect_error=0)
    return last


def enable_guarded(bench):
    # Write ENABLE and stop the stream before block 0 can be used
    op = bench.ring.write(CTRL, 1, label="enable", expect_error=0)
    yield bench.until(lambda: op.accepted)
    bench.iq.valid_until = bench.clk_count + NOISE_FREE_EDGES
    yield op
    return op


def boundary_ramp(rng, blocks, width=64):
    # Walk xi + xq across a rounding step of the matrix sums, one block for each xq
    samples = []
    for _ in range(blocks):
        q = rng.randrange(-30000, 30000)
        residue = (8192 - q - width // 2) % 16384
        starts = [residue - 32768 + 16384 * k for k in range(4) if residue - 32768 + 16384 * k + width <= 32768]
        start = rng.choice(starts)
        samples.extend(((start + offset) & 0xFFFF, q & 0xFFFF) for offset in range(width))
    return samples


def disable_guarded(bench):
    op = bench.ring.write(CTRL, 0, label="disable", expect_error=0)
    yield op
    if op.error:
        raise GenerationError("disable failed")
    bench.iq.valid_until = None
    return op


# Runs

def run_workload(bench):
    rng = bench.rng
    yield from power_up(bench)
    log("  workload: loading mask, even twiddle words and sine over the ring")
    yield load_tables(bench, twiddle="even")
    yield configure(bench, [(FREQ, 0x00A3D70A), (PHASE_START, 0x40000000), (STEP, STEP_R10),
                            (MATRIX_I, 0x0120_3E80), (MATRIX_Q, 0x3F80FF60), (DC, 0xFFE00030)])
    log("  workload: tables loaded at %d clk edges, starting the stream" % bench.clk_count)

    # Full input rate from ENABLE
    bench.iq.set(valid="full", data="tone", amplitude=14000)
    yield bench.clk(40 + rng.randrange(8))
    enable = bench.ring.write(CTRL, 1, label="enable", expect_error=0)
    yield enable
    log("  workload: ENABLE taken at %.1f ns and answered at clk edge %d" % (enable.accepted_time / 1000.0,
                                                                          bench.clk_count))
    yield bench.clk(2460 + 6 * BLOCK_LIMIT)

    # Figures
    status = bench.ring.read(STATUS, label="status")
    cycles = bench.ring.read(BLOCK_CYCLES_MAX, figure=1, label="block cycles")
    underflows = bench.ring.read(UNDERFLOW_COUNT, figure=2, label="underflows")
    yield underflows
    log("  workload: block_cycles %d, underflows %d, status %x" % (cycles.data, underflows.data, status.data))
    if cycles.data == 0 or cycles.data > BLOCK_LIMIT:
        raise GenerationError("largest block takes %d edges" % cycles.data)
    if underflows.data != 0:
        raise GenerationError("%d underflows at R = 10" % underflows.data)
    if not status.data & 2:
        raise GenerationError("STATUS.RUNNING low while enabled")
    yield bench.clk(30)


def run_stream(bench):
    rng = bench.rng
    iq = bench.iq
    yield from power_up(bench)
    log("  stream: loading tables")
    yield load_tables(bench, twiddle="even", profile={"peak": 40000, "corner": 10.0, "floor": 900})
    yield configure(bench, [(FREQ, 0x0123_4567), (PHASE_START, 0x1000_0000), (STEP, STEP_R10)])

    # Gaps and sync from start-up on
    log("  stream: gaps and sync at %d" % bench.clk_count)
    iq.set(valid="bursts", data="tone", amplitude=20000, sync_probability=1.0 / 900)
    iq.burst_on, iq.burst_off = 60, 5
    yield bench.clk(50)
    yield bench.ring.write(CTRL, 1, label="enable", expect_error=0)
    iq.push([(0, 0)] * 4 + [(0, 1)] + [(0, 0)] * 3)
    yield bench.clk(300)
    iq.sync_at(bench.clk_count + 2)
    yield from checks.sync_at_block_edges(bench, count=3)
    yield bench.clk(1500)

    # Register changes while running
    log("  stream: register changes at %d" % bench.clk_count)
    changes = [(FREQ, 0xFEDC_BA98), (PHASE_START, 0x8765_4321), (STEP, 0x0015_5555), (MATRIX_I, 0x0800_3C00),
               (MATRIX_Q, 0xF800_4400), (DC, 0x0123_FEDC), (FREQ, 0x0000_1000), (STEP, STEP_R10),
               (MATRIX_I, 0x0000_4000), (MATRIX_Q, 0x4000_0000), (DC, 0)]
    for address, data in changes:
        yield bench.ring.write(address, data, label="change " + REGISTER_NAMES[address], expect_error=0)
        yield bench.clk(rng.randrange(60, 500))
        if rng.random() < 0.5:
            iq.push([(0, 0)] * rng.randrange(5, 80) + [(0, 1)] + [(0, 0)] * rng.randrange(1, 30))

    # Disable and re-enable, so the first block again adds no tail
    log("  stream: disable and re-enable at %d" % bench.clk_count)
    yield bench.ring.write(CTRL, 0, label="disable", expect_error=0)
    yield bench.clk(200 + rng.randrange(200))
    yield bench.ring.write(CTRL, 1, label="re-enable", expect_error=0)
    yield bench.clk(2460 + 2 * BLOCK_LIMIT)
    yield from checks.sync_at_block_edges(bench, count=2)
    crossings = yield from checks.sync_at_farrow_crossings(bench, count=2)
    log("  stream: sync at %d Farrow block crossings" % crossings)

    # R below 10
    log("  stream: underflows at %d" % bench.clk_count)
    iq.set(valid="full", sync_probability=1.0 / 3000)
    yield bench.ring.write(STEP, 0x0020_0000, label="R = 8", expect_error=0)
    yield bench.clk(3 * BLOCK_LIMIT)
    status = bench.ring.read(STATUS, label="status after underflow")
    count = bench.ring.read(UNDERFLOW_COUNT, label="underflow count")
    yield count
    if not status.data & 1 or count.data == 0:
        raise GenerationError("no underflow at R = 8 (status %x, count %d)" % (status.data, count.data))
    log("  stream: %d underflows at R = 8" % count.data)
    yield bench.ring.write(STATUS, rng.getrandbits(32), label="clear underflow", expect_error=0)
    bench.ring.read(STATUS, label="status after clear")
    yield bench.ring.read(UNDERFLOW_COUNT, label="count after clear")
    yield bench.ring.write(STEP, 0x01FF_FFFF, label="STEP above 1.0", expect_error=0)
    yield bench.ring.read(STEP, label="STEP read back", expect_data=0x01FF_FFFF)
    yield bench.clk(1200)
    yield bench.ring.read(UNDERFLOW_COUNT, label="count at R = 1")
    yield bench.ring.write(STEP, STEP_R10, label="R = 10", expect_error=0)

    # Saturation
    log("  stream: saturation at %d" % bench.clk_count)
    saturated = checks.SaturationCount(bench)
    iq.set(valid="random", probability=0.9, data="full_scale", sync_probability=0)
    yield bench.ring.write(FREQ, 0x1234_5679, label="fast rotation", expect_error=0)
    yield bench.clk(300)
    log("  stream: %d saturated outputs from the rotator" % saturated.take())
    for dc in (0x7FFF_7FFF, 0x8000_8000, 0x8000_7FFF, 0x7FFF_8000):
        yield bench.ring.write(DC, dc, label="large DC", expect_error=0)
        yield bench.clk(150)
    log("  stream: %d saturated outputs with large DC" % saturated.take())
    yield bench.ring.write(DC, 0, label="DC zero", expect_error=0)
    iq.set(data="tone", amplitude=9000)
    for matrix_i, matrix_q in ((0x7FFF_7FFF, 0x7FFF_7FFF), (0x8000_8000, 0x8000_8000), (0x8000_7FFF, 0x7FFF_8000)):
        bench.ring.write(MATRIX_I, matrix_i, label="large matrix", expect_error=0)
        yield bench.ring.write(MATRIX_Q, matrix_q, label="large matrix", expect_error=0)
        yield bench.clk(200)
    log("  stream: %d saturated outputs with large matrix gains" % saturated.take())
    yield bench.ring.write(DC, 0x4000_C000, label="matrix and DC", expect_error=0)
    iq.set(data="random")
    yield bench.clk(400)
    log("  stream: %d saturated outputs with matrix and DC" % saturated.take())
    yield bench.ring.read(BLOCK_CYCLES_MAX, label="block cycles")
    yield bench.clk(40)


def run_ring(bench):
    rng = bench.rng
    ring = bench.ring
    iq = bench.iq
    yield from power_up(bench)

    # Every register at its reset value
    log("  ring: registers at reset")
    for address in sorted(RESET_VALUES):
        last = ring.read(address, label="reset value " + REGISTER_NAMES[address], expect_error=0,
                         expect_data=RESET_VALUES[address])
    yield last

    # Unmapped addresses and read-only registers
    for address in (0x30A, 0x30B, 0x3FF, 0x3A5):
        ring.read(address, label="unmapped read", expect_error=1)
        ring.write(address, rng.getrandbits(32), label="unmapped write", expect_error=1)
    ring.write(UNDERFLOW_COUNT, 0x1234_5678, label="read-only write", expect_error=1)
    ring.write(BLOCK_CYCLES_MAX, 0xFFFF_FFFF, label="read-only write", expect_error=1)
    ring.read(UNDERFLOW_COUNT, label="read-only unchanged", expect_data=0)
    yield ring.read(BLOCK_CYCLES_MAX, label="read-only unchanged", expect_data=0)

    # Read back every writable register with unused bits set
    log("  ring: register write and read back")
    for address, mask in FIELD_MASKS.items():
        for _ in range(2):
            data = rng.getrandbits(32)
            if address == CTRL:
                data &= ~1
            ring.write(address, data, label="write " + REGISTER_NAMES[address], expect_error=0)
            ring.read(address, label="read back " + REGISTER_NAMES[address], expect_data=data & mask)
    ring.write(STATUS, 0xFFFF_FFFF, label="status write", expect_error=0)
    yield ring.read(STATUS, label="status idle", expect_data=0)
    yield configure(bench, [(address, value) for address, value in RESET_VALUES.items() if address in FIELD_MASKS])

    # Table loads and read back with ENABLE clear
    log("  ring: tables at %d" % bench.clk_count)
    last = load_tables(bench, mask=False, twiddle=None, sine=True)
    mask_words = rng.sample(range(256), 24) + [0, 255]
    twiddle_words = rng.sample(range(256), 24) + [0, 1, 254, 255]
    shadow = {}
    for index in mask_words:
        shadow[MASK + index] = rng.getrandbits(32)
    for index in twiddle_words:
        shadow[TWIDDLE + index] = rng.getrandbits(32)
    for address, data in shadow.items():
        ring.write(address, data, label="table write", expect_error=0)
    for address in rng.sample(sorted(shadow), 20):
        ring.read(address, label="table read", expect_error=0, expect_data=shadow[address])
    for index in (0, 1, 127, 128, 255) + tuple(rng.sample(range(256), 6)):
        last = ring.read(SINE + index, label="sine read", expect_error=0, expect_data=sine_word(index))
    yield last

    # Forwarding with ring_out_ready low for a while
    log("  ring: forwarding at %d" % bench.clk_count)
    for hop in range(1, 8):
        ring.request(rng.randrange(1024), rng.randrange(2), rng.getrandbits(32), hop=hop, label="forward")
        ring.inject_response(rng.randrange(1024), rng.getrandbits(32), error=rng.randrange(2),
                             write=rng.randrange(2))
    yield bench.ring_edges(3)
    ring.hold_ready_low(25)
    yield bench.ring_edges(40)
    ring.ready_probability = 0.4
    for _ in range(12):
        choice = rng.randrange(3)
        if choice == 0:
            ring.request(rng.randrange(1024), rng.randrange(2), rng.getrandbits(32), hop=rng.randrange(1, 8),
                         label="forward")
        elif choice == 1:
            ring.inject_response(rng.randrange(1024), rng.getrandbits(32), error=rng.randrange(2))
        else:
            ring.read(FREQ, label="own read among forwards", expect_data=0)
    ring.write(MASK + mask_words[0], 0x0000_0000, label="mask write", expect_error=0)
    ring.hold_ready_low(30)
    while not ring.idle:
        yield bench.ring_edges(1)
    ring.ready_probability = 1.0
    shadow[MASK + mask_words[0]] = 0

    # Enabled: table accesses, deferred mask access, R3
    log("  ring: enabled accesses at %d" % bench.clk_count)
    iq.set(valid="full", data="random")
    yield bench.clk(10)
    enable = ring.write(CTRL, 1, label="enable", expect_error=0)
    yield bench.until(lambda: enable.accepted)
    enable_edge = bench.clk_count
    iq.valid_until = enable_edge + NOISE_FREE_EDGES
    deferred_read = ring.read(MASK + mask_words[1], label="deferred mask read", expect_error=0,
                              expect_data=shadow[MASK + mask_words[1]])
    queued_write = ring.write(MASK + mask_words[2], 0x5A5A_A5A5, label="mask write behind it", expect_error=0)
    shadow[MASK + mask_words[2]] = 0x5A5A_A5A5
    ring.read(MASK + mask_words[2], label="mask read after the queued write", expect_data=0x5A5A_A5A5)
    ring.read(STATUS, label="status while busy")
    ring.write(CTRL, 0xFFFF_FFFF, label="enable again, no change", expect_error=0)
    sine_read = ring.read(SINE, label="sine read while enabled", expect_error=1,
                          deadline_ps=4 * bench.ring_period + 8 * bench.clk_period)
    further = ring.request(0x300, 0, 0, hop=2, label="request for a node further down")
    yield further
    log("  ring: answers %d ps after acceptance for the deferred mask read, %d ps for the write behind it, "
        "%d ps for the sine read" % (deferred_read.out_time - deferred_read.accepted_time,
                                     queued_write.out_time - queued_write.accepted_time,
                                     sine_read.out_time - sine_read.accepted_time))
    for address in (TWIDDLE, TWIDDLE + 0x81, SINE + 0x40, SINE + 0xFF):
        ring.read(address, label="table read while enabled", expect_error=1)
        ring.write(address, rng.getrandbits(32), label="table write while enabled", expect_error=1)
    ring.write(MASK + mask_words[3], 0x0102_0304, label="mask write while enabled", expect_error=0)
    shadow[MASK + mask_words[3]] = 0x0102_0304
    yield ring.read(MASK + mask_words[3], label="mask read while enabled", expect_data=0x0102_0304)

    # Mask reads across the stage-1 window of block 1
    yield bench.until(lambda: bench.clk_count >= enable_edge + 2300)
    near = []
    end = checks.window_end(bench)
    if end is None:
        raise GenerationError("no stage-1 window for block 1")
    yield bench.until(lambda: bench.clk_count >= end - 250)
    for number, index in enumerate(mask_words[4:16]):
        if number % 2 == 0:
            shadow[MASK + index] = rng.getrandbits(32)
            near.append(ring.write(MASK + index, shadow[MASK + index], label="mask write near block 1",
                                   expect_error=0))
        else:
            near.append(ring.read(MASK + index, label="mask read near block 1", expect_error=0,
                                  expect_data=shadow[MASK + index]))
    yield near[-1]
    quick = 4 * bench.ring_period + 8 * bench.clk_period
    waited = ["%s %d" % ("write" if op.write else "read", op.out_time - op.accepted_time)
              for op in near if op.out_time - op.accepted_time > quick]
    log("  ring: deferred near block 1 (ps): %s" % ", ".join(waited))
    yield bench.until(lambda: bench.clk_count >= enable_edge + 2 * 2450 + 50)
    ring.read(STATUS, label="status")
    yield ring.read(BLOCK_CYCLES_MAX, label="block cycles")
    yield from disable_guarded(bench)

    # Tables unchanged by the refused writes
    log("  ring: read back after disable at %d" % bench.clk_count)
    for address in (TWIDDLE + twiddle_words[0], TWIDDLE + twiddle_words[1]):
        ring.read(address, label="twiddle kept", expect_error=0, expect_data=shadow[address])
    for index in (0x40, 0xFF):
        ring.read(SINE + index, label="sine kept", expect_error=0, expect_data=sine_word(index))
    ring.read(MASK + mask_words[2], label="mask after the queued write", expect_data=0x5A5A_A5A5)
    yield ring.read(CTRL, label="ctrl", expect_data=0)

    # Matrix sums across rounding steps
    # With cross terms of 1 and diagonals of 0x4001, both sums hold yi + yq in their low 14 bits.
    # A flipped low bit of one product shows only when the other product's low bits carry into it,
    # which a diagonal of 0x4000 never does. FREQ and the phase noise are zero here, so y equals x.
    log("  ring: matrix rounding ramp at %d" % bench.clk_count)
    yield configure(bench, [(MATRIX_I, 0x0001_4001), (MATRIX_Q, 0x4001_0001)])
    iq.set(valid="off")
    yield from enable_guarded(bench)

    # Feed the ramp in place of the source's data, from a sync, until the noise-free edges run out
    ramp = collections.deque(boundary_ramp(rng, (iq.valid_until - bench.clk_count - 8) // 64))
    ramp_length = len(ramp)
    iq.sample = ramp.popleft
    iq.push([(1, 1)])
    iq.set(valid="full")
    yield bench.until(lambda: not ramp)

    # Return to the source's own data
    iq.set(valid="off")
    del iq.sample
    log("  ring: %d ramp samples, %d noise-free edges to spare" % (ramp_length, iq.valid_until - bench.clk_count))
    yield bench.clk(40)
    yield from disable_guarded(bench)
    yield configure(bench, [(MATRIX_I, RESET_VALUES[MATRIX_I]), (MATRIX_Q, RESET_VALUES[MATRIX_Q])])

    iq.set(valid="random", probability=0.5)
    yield bench.clk(100)


def transfer_reset_case(bench, kind, offset_ps, target, data, other_hop):
    # Reset at offset_ps after the request is taken, with a packet for another node waiting
    ring = bench.ring
    op = ring.write(target, data, label="%s reset case" % kind)
    yield bench.until(lambda: op.accepted)
    queued = ring.request(0x300 + bench.rng.randrange(16), 0, 0, hop=other_hop, label="queued for another node")
    times = bench.reset(core=(kind in ("core", "both")), ring=(kind in ("ring", "both")),
                        at=op.accepted_time + offset_ps)
    phase = checks.handshake_phase_at(bench, times["fall"])
    yield from settle(bench, times)
    yield queued
    back = ring.read(target, label="read back after %s reset" % kind)
    yield back
    return op, back, phase


def settle(bench, times):
    # Wait for every reset to end and the other side to see it
    yield bench.at_time(max(times.get("core", 0), times.get("ring", 0)))
    yield bench.ring_edges(7)


def run_resets(bench):
    rng = bench.rng
    ring = bench.ring
    iq = bench.iq
    yield from power_up(bench)
    log("  resets: loading sine and a few mask words")
    load_tables(bench, mask=False, twiddle=None, sine=True)
    mask_words = sorted(set(rng.sample(range(256), 15) + [7]))
    for index in mask_words:
        ring.write(MASK + index, rng.getrandbits(32), label="mask word", expect_error=0)
    yield configure(bench, [(FREQ, 0x0300_0000), (DC, 0x0010_FFF0)])

    # Each reset alone, and both, in mid-traffic
    iq.set(valid="random", probability=0.85, data="random")
    traffic = checks.Traffic(bench, mask_words)
    bench.spawn(traffic.run())
    for kind in ("core", "ring", "both", "core", "ring"):
        yield bench.clk(rng.randrange(200, 600))
        log("  resets: %s reset in mid-traffic at %d" % (kind, bench.clk_count))
        times = bench.reset(core=kind != "ring", ring=kind != "core", at=bench.now + rng.randrange(1000, 5000))
        yield bench.at_time(max(times.get("core", 0), times.get("ring", 0)))
    yield bench.clk(300)
    traffic.stop = True
    yield bench.until(lambda: ring.idle)

    # Each reset in each phase of a transfer
    iq.set(valid="full")
    phases = {}
    for kind in ("core", "ring"):
        log("  resets: %s reset across a transfer at %d" % (kind, bench.clk_count))
        offsets = range(200, 9 * bench.ring_period, bench.ring_period // 4)
        for number, offset in enumerate(offsets):
            target = FREQ if number % 2 else MASK + rng.choice(mask_words)
            data = rng.getrandbits(32)
            op, back, holder = yield from transfer_reset_case(bench, kind, offset + rng.randrange(60), target,
                                                              data, 1 + number % 7)
            phases.setdefault(kind, {}).setdefault(holder["phase"], 0)
            phases[kind][holder["phase"]] += 1
            yield bench.clk(rng.randrange(10, 40))
    log("  resets: transfer phases hit: %s" % phases)

    # Each reset targeted at each phase
    targeted = {}
    for kind in ("core", "ring"):
        log("  resets: %s reset in each phase at %d" % (kind, bench.clk_count))
        for wanted in ("req high", "ack high", "req low", "ack low") * 2:
            target = FREQ if rng.random() < 0.5 else MASK + rng.choice(mask_words)
            op = ring.write(target, rng.getrandbits(32), label="%s reset in %s" % (kind, wanted))
            yield bench.until(lambda: op.accepted)
            queued = ring.request(0x300 + rng.randrange(16), 1, rng.getrandbits(32), hop=rng.randrange(1, 8),
                                  label="queued for another node")
            yield bench.until(lambda: op.done or checks.handshake_phase(bench.model) == wanted)
            if op.done:
                targeted.setdefault(kind, []).append("missed " + wanted)
                yield queued
                continue
            times = bench.reset(core=kind == "core", ring=kind == "ring", at=bench.now + 41 + rng.randrange(150))
            holder = checks.handshake_phase_at(bench, times["fall"])
            yield from settle(bench, times)
            yield queued
            yield ring.read(target, label="read back after %s reset" % kind)
            targeted.setdefault(kind, []).append(holder["phase"])
            yield bench.clk(rng.randrange(5, 30))
    log("  resets: targeted phases hit: %s" % targeted)

    # Deferred mask write in flight, reset up to the end of the window
    for case in range(12):
        kind = ("core", "ring")[case % 2]
        before_end = (0, 1, 2, 3, 4, 5)[case // 2]
        log("  resets: %s reset %d edges before a deferred mask write starts, at %d" % (
            kind, before_end, bench.clk_count))
        iq.set(valid="full")
        yield from enable_guarded(bench)
        index = rng.choice(mask_words)
        write = ring.write(MASK + index, rng.getrandbits(32), label="deferred mask write")
        yield bench.until(lambda: write.accepted)
        queued = ring.request(0x301, 0, 0, hop=3, label="queued for another node")
        end = checks.window_end(bench)
        if end is None or end - before_end <= bench.clk_count + 1:
            raise GenerationError("no stage-1 window ahead of the deferred write")
        at = bench.clk_time(end - before_end) - 300 - rng.randrange(300)
        times = bench.reset(core=kind == "core", ring=kind == "ring", at=at)
        yield from settle(bench, times)
        yield queued
        if kind == "ring":
            yield from disable_guarded(bench)
        else:
            yield bench.clk(8)
            bench.iq.valid_until = None
        back = ring.read(MASK + index, label="mask word after reset")
        yield back
        log("  resets: the deferred write %s" % ("landed" if back.data == write.packet & 0xFFFFFFFF else "did not land"))

    # Ring reset with ring_in_valid high at each phase of ring_clk
    log("  resets: ring reset against a waiting packet at %d" % bench.clk_count)
    iq.set(valid="random", probability=0.7)
    for eighth in range(10):
        while not (ring.idle and bench.outs["ring_in_ready"] and bench.now == bench.ring_time(bench.ring_count - 1)):
            yield bench.ring_edges(1)
        edge_time = bench.now
        op = ring.read(FREQ, label="packet waiting at ring reset")
        if eighth < 8:
            offset = (2 * eighth + 1) * bench.ring_period // 16
        else:
            offset = 45 if eighth == 8 else bench.ring_period - 45
        times = bench.reset(ring=True, at=edge_time + offset)
        yield from settle(bench, times)
        yield op
        if times["fall"] < op.accepted_time < times["ring"]:
            bench.violation("packet taken at %d ps while ring_rst_n is low from %d to %d ps" % (
                op.accepted_time, times["fall"], times["ring"]))
        yield bench.clk(20)

    # Both resets together from a random state
    for _ in range(3):
        iq.set(valid="random", probability=rng.random())
        for _ in range(rng.randrange(1, 5)):
            ring.request(rng.choice([FREQ, CTRL, DC, MASK + 7, 0x3F0]), rng.randrange(2), rng.getrandbits(32) & ~1,
                         hop=rng.choice([0, 0, 1, 5]), label="random traffic")
        yield bench.clk(rng.randrange(5, 200))
        log("  resets: both resets at %d" % bench.clk_count)
        times = bench.reset(core=True, ring=True, at=bench.now + rng.randrange(100, 3000))
        yield bench.at_time(max(times["core"], times["ring"]))
        yield bench.until(lambda: ring.idle)
    yield ring.read(CTRL, label="ctrl after resets", expect_data=0)
    yield bench.clk(60)


def run_rounding(bench, case=None):
    # Mask from the tail rounding search, R = 10 at full input rate from ENABLE
    if case is None:
        import rounding_case as case
    from rounding_search import changed_samples
    if case.SAMPLE not in changed_samples(case.MASK_WORDS):
        raise GenerationError("the searched mask no longer puts phase sample %d on a rounding step" % case.SAMPLE)
    ring = bench.ring
    yield from power_up(bench)
    log("  rounding: loading the searched mask, even twiddle words and sine")
    for index, word in enumerate(case.MASK_WORDS):
        ring.write(MASK + index, word, label="searched mask", expect_error=0)
    yield load_tables(bench, mask=False, twiddle="even")
    yield configure(bench, [(FREQ, 0x00A3D70A), (PHASE_START, 0), (STEP, STEP_R10)])

    # Run until the Farrow has used phase sample 256 + n, where block 0's tail rounds
    log("  rounding: enabling at %d, phase sample %d of block 1 is on a rounding step" % (bench.clk_count,
                                                                                        case.SAMPLE))
    bench.iq.set(valid="full", data="tone", amplitude=30000)
    yield bench.clk(20)
    yield ring.write(CTRL, 1, label="enable", expect_error=0)
    last = 256 + case.SAMPLE + 2
    yield bench.until(lambda: bench.model.farrow_position()[0] > last)
    log("  rounding: Farrow past phase sample %d at %d" % (last, bench.clk_count))
    yield bench.clk(checks.figure("LAT", 30) + 10)
    yield ring.read(UNDERFLOW_COUNT, label="underflows", expect_data=0)
    yield bench.clk(20)


RUNS = {
    # name: (scenario, ring period in ps, ring first edge in ps, seed)
    "workload": (run_workload, 20000, 1271, 11),
    "stream": (run_stream, 3300, 1390, 12),
    "ring": (run_ring, 4700, 1517, 13),
    "resets": (run_resets, 4700, 1628, 14),
    "rounding": (run_rounding, 3300, 1733, 15),
}


def generate(name, model_class, out_root, scenario=None):
    default_scenario, ring_period, ring_first, seed = RUNS[name]
    scenario = scenario or default_scenario
    rng = random.Random(seed)
    model = model_class()
    bench = Bench(name, model, out_root, ring_period, 1000, ring_first, rng)
    checks.attach(bench)
    started = time.time()
    log("%s: generating (ring_clk %d ps)" % (name, ring_period))
    bench.run(scenario(bench))
    checks.finish(bench)
    seconds = time.time() - started
    log("%s: %d clk edges, %d ring edges, %.1f us, %d core and %d ring lines checked, %d ring packets, %.0f s" % (
        name, bench.clk_count, bench.ring_count, bench.total_time / 1e6, bench.compared_core,
        bench.compared_ring, len(bench.ring.completed), seconds))
    for figure, value in bench.figures:
        log("%s: figure %d expects %d" % (name, figure, value))
    return bench


def main():
    parser = argparse.ArgumentParser(description="Generate the Elche-PNI vector files")
    parser.add_argument("runs", nargs="*", help="runs to generate (default all)")
    parser.add_argument("--model", default=os.path.join(ROOT, "model"), help="directory of elche_model.py")
    parser.add_argument("--out", default=os.path.join(HERE, "vectors"), help="vector directory")
    arguments = parser.parse_args()
    sys.path.insert(0, arguments.model)
    from elche_model import ElcheModel
    names = arguments.runs or list(RUNS)
    total = 0
    for name in names:
        if name not in RUNS:
            parser.error("unknown run " + name)
        bench = generate(name, ElcheModel, arguments.out)
        total += bench.clk_count
    log("all runs: %d clk edges" % total)


if __name__ == "__main__":
    try:
        main()
    except GenerationError as error:
        print("generation failed: %s" % error, file=sys.stderr)
        sys.exit(1)
