# MODES
# read_sdc adds to the constraints of the session and clears none of them.
# Func and bist hold the scan inputs at 0 by case analysis, so in a stage
# that read func first, shift kept that case and its hold repair never saw
# a path from a scan input: the scan_in[6] hold miss of runs E9 to E12 at
# sign-off, which reads each mode in a session of its own. Each mode is
# read with the scan inputs' case analysis taken off first. Func's and
# bist's false path to the scan outputs cannot be taken back, so the
# stages' shift timing does not see the scan output paths; sign-off does.
proc read_mode {mode} {
  unset_case_analysis [get_ports {scan_in[*]}]
  read_sdc constraints/$mode.sdc
}
