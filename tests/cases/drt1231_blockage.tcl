# ==============================================================================
# drt1231_blockage.tcl : blockage that leaves pins without router access
# ==============================================================================

# Sourced by flow/eco.tcl as ECO_PATCH on a copy of a routed database. A
# met1 and li1 blockage over one two-input gate of an untouched net leaves
# its pins without an access point (DRT-1231), so that the round's retry
# runs.
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__nand2_1" && [string match u_control/* [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} { error "drt1231_blockage: no nand2_1 in u_control" }
set box [$victim getBBox]
foreach name {li1 met1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "drt1231_blockage: li1 and met1 blocked over [$victim getName]"
