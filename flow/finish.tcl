# Fill and final checks

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/stage_report.tcl
source $::env(LEVEL_TCL)
source $::env(BACKEND_TCL)
set_thread_count 4

set out_dir $::env(OUTPUT_DIR)
read_db $out_dir/6_4_trim.odb

# Fill every empty site
# Rows take the threshold flavour of their neighbours, so the fillers of
# every flavour are offered. Plain fillers only, because decap placed after
# routing can break spacing to the wires.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the layout
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Load both corners
# The kit's fast RVT library lacks a few arcs of the slow one (STA-1111).
suppress_message STA 1111
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [kit_libs FF] {
  read_liberty -corner fast $lib
}

# Extract the routed wires
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
source $set_rc_tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# Time the routed layout
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage $out_dir/6_final
