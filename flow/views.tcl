set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# One corner a session, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
read_db $::env(FINAL_DB)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The finish stage writes the nominal SPEF and one scaled to each corner's RC.
set spef $::env(FINAL_SPEF)
if {$corner ne "typ"} {
  set spef [file rootname $spef]_$corner.spef
}
read_spef $spef

write_timing_model -library_name riom_tpu_$corner $out/riom_tpu_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/riom_tpu.lef
  write_sdc -no_timestamp $out/riom_tpu.sdc
}
