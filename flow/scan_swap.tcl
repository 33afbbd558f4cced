# ==============================================================================
# scan_swap.tcl : plain flops to mux-D scan flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_db $results/2_1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# The platform's scan replacement crashes on this kit, so every DFFHQN and
# DFFLQN is rebuilt by hand as the SDFH or SDFL of the same drive and
# threshold. Both have QN only, so the function is unchanged with SE low.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DH|DL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped, $plain registers left without scan"
if {$plain > 0} {
  error "scan_swap: registers without a scan twin"
}

write_db $results/2_floorplan.odb
