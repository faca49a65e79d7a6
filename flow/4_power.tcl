# Power grid

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

switch $level {
  ifu_slice {
    # Rails, and M5 straps that the top reaches from above
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.3 \
      -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    # SRAM rails on M4, under the straps
    define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid sram -layers {M4 M5}
  }
  ifu_dispatch {
    # Rails, M5 straps, and M6 straps that the top reaches from above
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 0.5 \
      -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
  }
  ifu_top {
    # Rails and straps up to the M8 and M9 mesh
    # V6 and V8 cuts need the wider pitches below, or the spacing rules of the kit fail.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 0.5
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 11.52 -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 23.04 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 23.04 -offset 2.0 \
      -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Slices present M5 straps, dispatch M6 straps, the tag SRAMs M4 rails
    define_pdn_grid -name slices -macro -cells ifu_slice -voltage_domains CORE
    add_pdn_connect -grid slices -layers {M5 M6}
    define_pdn_grid -name dispatch -macro -cells ifu_dispatch -voltage_domains CORE
    add_pdn_connect -grid dispatch -layers {M6 M7} -cut_pitch 0.08
    define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid sram -layers {M4 M5}
  }
}

pdngen
check_supplies

write_stage 4_power
