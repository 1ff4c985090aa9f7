# Stage checks for the layout scripts, which call stage_check by name alone: the layout tool's own
# check command ends the stage on a fault of the given kinds, letting the listed message codes pass.
proc stage_check {checks {allow {}}} {
    if {[llength $allow]} {
        check_run -allow $allow $checks
    } else {
        check_run $checks
    }
}
