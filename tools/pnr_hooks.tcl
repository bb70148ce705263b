# Procedures that the layout stages call where laypnr has commands of its
# own. flow/common/ defines a plain form of each for other tools.

# One try of the recovery stage (flow/common/recover.tcl) at an aim in ns;
# returns 1 if it saved area. The sizer takes a try back whole when its
# worst slack ends under the aim, but the next try in the same session then
# ends lower: on a top at +0.132 ns, an aim of 0.12 ns after one of 0.13 ns
# ended at +0.104 ns and was taken back too, where alone it kept
# 25,165 um2 at +0.127 ns. So each try runs in a trial of its own, which is
# undone unless the try saved area.
proc recovery_try {aim area_proc} {
    begin_trial
    set before [$area_proc]
    repair_timing -recover_power 100 -setup_margin $aim
    if {[$area_proc] < $before} {
        end_trial -keep
        return 1
    }
    end_trial -undo
    return 0
}
