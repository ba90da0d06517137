# Liberty view of a routed level in one mode at one corner

source flow/common.tcl
source flow/view_mode.tcl
source flow/write_model.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

read_timing_views $corner
read_db $build/final.odb
read_mode $build/views/$level.$mode.sdc 1
open_clock_gates
read_spef $build/final.spef
write_model $corner ${level}_${mode}_$corner $::env(VIEW_OUT)
