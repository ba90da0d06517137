# Scan flops in place of plain ones

source flow/common.tcl
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of the same drive
# SDFH has the same QN = !D as DFFHQN, so the function is unchanged. odb can't swap
# masters with different pin counts, so we rebuild each flop under its own name.
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
      [$scan_flop findITerm $term] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    lappend left_out "[$inst getName] ($master)"
  }
}

# Only the reset synchronisers' flops stay out of the chains
foreach flop $left_out {
  if {![string match {*DFFASRHQN*} $flop]} {
    error "scan_swap: $flop has no scan twin"
  }
}
puts "Scan swap: $swapped flops swapped, [llength $left_out] reset synchroniser flops left out"
foreach flop $left_out {
  puts "  left out $flop"
}

global_connect
save_stage 4_scan
