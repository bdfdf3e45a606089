# ======================================================================
# repair.tcl   evm_analyzer electrical and timing repair
# ======================================================================

source $block_dir/clock.tcl

# Electrical repair sees the scan controls free. Under the func case
# analysis scan_en is a constant, and repair_design left its net of about
# 17,000 scan enables unbuffered (291 ns of slew in run 3), which shift
# mode needs.
set electrical_sdc [lsearch -all -inline -not $flow_sdc constraints/mode_func.sdc]
read_constraints $electrical_sdc

estimate_parasitics -placement

# Gain-based buffering builds sized trees for the high-fanout nets (reset,
# scan enable, write data into the chip-buffer macros). Without it the
# reset network was a chain of sg13g2_buf_1 with 2 ns slews, missing
# recovery by 1.5 ns after placement and 6.3 ns in shift after routing,
# and repair_timing started from -8.9 ns instead of -3.4 ns (run 6's
# placement, repaired both ways).
buffer_ports -buffer_cell $port_buffer
repair_design -buffer_gain 4.0

# Timing repair in func, as signed off.
read_constraints constraints/mode_func.sdc
estimate_parasitics -placement

repair_timing -setup -repair_tns 100

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_design_area
