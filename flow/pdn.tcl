# ==============================================================================
# pdn.tcl : power grid on met1, met4 and met5
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $flow_build/2_3_pins.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The met5 straps are the block's supply pins, and met5 carries nothing else
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The met5 straps cross every macro unturned and land on the met4 sides of its
# vccd1 and vssd1 rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

source [file join [file dirname [info script]] rails.tcl]
cut_rails_at_macros

save_stage 2_4_pdn
