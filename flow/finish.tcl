# Fill, then the final database, DEF and netlist, and an extracted timing report
#
# The timing figures here come from the flow's own extraction at the slow corner; the
# signed-off figures are sign-off's own.

source flow/clocked.tcl
source flow/port_buffers.tcl
load_clocked_stage 11_eco

# Each threshold voltage has its own implant, so the gaps beside SLVT cells take SLVT fill
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_port_buffers 10

# A net named as an instance stops Yosys's reading of the netlist ("a signal with the
# same name was already created") and leaves SPEF pins unresolved. The fanout trees of
# flow/global_place.tcl give each buffer and its output net one name (run top-20's
# scan_en_tree0_0), so such a net takes the suffix _net here, and the stage fails if
# a clash is left.
proc rename_clashing_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "finish: net $name clashes with an instance, and $new is taken too"
    }
    if {![$net rename $new]} {
      error "finish: net $name could not be renamed to $new"
    }
    incr renamed
  }
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      error "finish: net [$net getName] still has an instance's name"
    }
  }
  puts "Nets renamed from an instance's name: $renamed"
}
rename_clashing_nets [ord::get_db_block]

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_skew
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_figures final
