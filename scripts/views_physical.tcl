# the Liberty sets the units that setRC.tcl's via resistances are read in; without it the vias
# came out a thousand times too small
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/eco.odb
set block [ord::get_db_block]

# physical cells by their LEF class
set physical_masters {}
set cells 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    if {[lsearch -exact $physical_masters [$master getName]] < 0} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_masters [lsort $physical_masters]

# routed netlists
file mkdir $::env(VIEWS)/netlist
write_verilog $::env(VIEWS)/netlist/platypus_pal_physical.v
write_verilog -remove_cells $physical_masters $::env(VIEWS)/netlist/platypus_pal.v
puts "views: platypus_pal_physical.v $cells cells, platypus_pal.v [expr {$cells - $physical}] cells"
puts "views: left out of platypus_pal.v: $physical cells of [join $physical_masters {, }]"

# parasitics
source $::env(FLOW_DIR)/parasitics.tcl
file mkdir $::env(VIEWS)/spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS)/spef/platypus_pal_SS.spef
# the kit's rules hold a single process model, so both corners get the same extraction
file copy -force $::env(VIEWS)/spef/platypus_pal_SS.spef $::env(VIEWS)/spef/platypus_pal_FF.spef
puts "views: rcx_patterns.rules holds one model, so platypus_pal_SS.spef and platypus_pal_FF.spef hold the same extraction"
