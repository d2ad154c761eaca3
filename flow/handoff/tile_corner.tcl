# The routed tile and its extraction at one corner

set corner $::env(HANDOFF_CORNER)
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
read_db $::env(HANDOFF_DB)
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
read_spef $::env(HANDOFF_SPEF)
