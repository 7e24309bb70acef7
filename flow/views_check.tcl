# Read-back checks

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set design $::env(DESIGN_NAME)
set failures 0

# Print one check and count it if it fails
proc check {condition text} {
    upvar #0 failures failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "views: pass $text"
    } else {
        puts "views: FAIL $text"
        incr failures
    }
}
