odb::dbObstruction_destroy $::north_keepout
foreach obstruction $::foot_keepouts {
  odb::dbObstruction_destroy $obstruction
}

# doubled TopVia1 arrays (TV1.a)
source $::env(TOP_FLOW_DIR)/pdn_vias.tcl
remove_doubled_topvia1

# every other mesh pair over the code SRAMs
source $::env(TOP_FLOW_DIR)/plan.tcl
source $::env(TOP_FLOW_DIR)/sram_mesh.tcl
thin_sram_mesh
