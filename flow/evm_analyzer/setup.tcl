# ======================================================================
# setup.tcl   evm_analyzer libraries, corners and layers
# ======================================================================

set design          evm_analyzer
set platform        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Both SRAMs are read from the kit's own folder. The platform's copy of
# the 256x48 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which
# repair_design cannot meet.
set delay_buffer_ram  RM_IHPSG13_1P_256x48_c2_bm_bist
set chip_buffer_ram   RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_masters      [list $delay_buffer_ram $chip_buffer_ram]

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

set corner_suffix [dict create \
    slow  {stdcell slow_1p08V_125C  sram slow_1p08V_125C} \
    fast  {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C} \
    typ   {stdcell typ_1p20V_25C    sram typ_1p20V_25C}]

proc corner_libs {corner} {
    global platform sram_kit sram_masters corner_suffix
    set suffix [dict get $corner_suffix $corner]
    set libs [list $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib]
    foreach master $sram_masters {
        lappend libs $sram_kit/lib/${master}_[dict get $suffix sram].lib
    }
    return $libs
}

set timing_corners  {slow fast}

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

set tech_lef        $platform/lef/sg13g2_tech.lef
set cell_lef        $platform/lef/sg13g2_stdcell.lef
set macro_lefs      [lmap master $sram_masters { string cat $sram_kit/lef/$master.lef }]
set site            CoreSite

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# The platform's list. Clock gates come from the RTL's wrapper only.
set dont_use        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# The clock gate that the RTL's wrapper instantiates.
set clock_gate_cell sg13g2_slgcp_1
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set port_buffer     sg13g2_buf_4

# Buffer trees of high-fanout nets in placement repair: the Liberty
# fanout limit per buffer, sg13g2_buf_4 beside the loads and sg13g2_buf_8
# on the longer trunk wires.
set fanout_limit      8
set fanout_leaf_cell  sg13g2_buf_4
set fanout_trunk_cell sg13g2_buf_8
set abc_driver      sg13g2_buf_4
set abc_load_ff     6.0

# Plain flop to scan flop, pin for pin.
set scan_equivalent [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set signal_layers   {Metal2 TopMetal1}
set clock_layers    {Metal2 TopMetal1}
set power_layer_top TopMetal2
set pin_layers_hor  {Metal3 Metal5}
set pin_layers_ver  {Metal2 Metal4}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set core_period_ps  8264

# Placement repairs setup in func, with the scan controls held at 0. Left
# free, they started false paths from scan_en and scan_mode, timed against
# apb_clk with no common period, and repair spent itself on 27,690 of them
# (run 1). Shift paths get their hold repair after the clock tree.
set flow_sdc [list \
    constraints/clocks_func.sdc \
    constraints/mode_func.sdc \
    constraints/ports.sdc \
    constraints/crossings.sdc]

# Shift mode, for the hold repair after the tree. The flow SDC holds the
# scan controls at their func values, so shift paths are timed only here.
set shift_sdc [list \
    constraints/clocks_shift.sdc \
    constraints/mode_shift.sdc \
    constraints/ports.sdc \
    constraints/crossings.sdc]

# Hold margin after the tree. A margin of 0.03 ns left nothing at
# sign-off on this kit.
set hold_margin     0.05

# Largest offset of a port register's clock from the mean arrival, on
# the placement's parasitics at the slow corner. Sign-off allows 0.5 ns
# at every corner, and the placement's estimate read 0.18 ns low on run
# 38's long branch, so the tree stage stops above 0.35 ns.
set port_skew_limit 0.35
