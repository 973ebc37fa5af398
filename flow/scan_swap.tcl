set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
set inverted 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {[string match SDF* $master_name]} continue
  if {![regexp {^DFF([HL])Q(N?)x\d+_ASAP7_75t_(\w+)$} $master_name -> edge negated vt]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDF${edge}x1_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: SDF${edge}x1_ASAP7_75t_$vt is not in the libraries"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  [$scan findITerm QN] connect $output

  # The scan flops have QN alone. A flop with Q gets an inverter ahead of D,
  # so that it holds the value of the netlist and QN gives Q.
  if {$negated eq "N"} {
    [$scan findITerm D] connect $data
  } else {
    set inverted_data [odb::dbNet_create $block ${name}_dn]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] ${name}_inv]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$scan findITerm D] connect $inverted_data
    incr inverted
  }

  # SI takes the flop's own output, so that no input floats until the chains
  # are stitched.
  [$scan findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops to scan flops, $inverted with an inverter ahead of D"
