# ======================================================================
# evm_analyzer.toml   evm_analyzer sign-off configuration
# ======================================================================

include = "signoff/evm_analyzer.limits.toml"
design  = "design.json"

[files]
synth = "build/evm_analyzer/synth.v"
odb   = "build/evm_analyzer/final.odb"
gds   = "build/evm_analyzer/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clocks_func.sdc", "constraints/mode_func.sdc",
        "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clocks_shift.sdc", "constraints/mode_shift.sdc",
        "constraints/ports.sdc", "constraints/crossings.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the project's own
# ----------------------------------------------------------------------

# In shift the functional ports keep their func budgets.
[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "xin_*"
modes    = ["shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name      = "xout_*"
modes     = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name     = "res_ready"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "apb_irq"
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Scan ports, in both modes: about half the func core period, so that the
# first and last flop of every chain also close at 121 MHz.
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_mode"
input_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# scan_en is held because the flow adds its scan muxes. scan_mode stays
# free, since its reset bypass is in the RTL and is compared too.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop with its enable on scan_en after floorplanning, and stitches the eight chains from scan_in to scan_out after global placement"

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word on a word address, so the byte offset selects nothing"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "a transfer is taken in its setup phase (PSEL with the interface idle) and ended by PREADY, so the access phase needs no decode"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 27; those bits are reserved and read as 0"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_apb.u_core_flag.*"]
modes  = ["func"]
reason = "core-in-reset flag: core_rst_n clears a reset synchronizer in apb_clk, which releases the flag two apb_clk edges after the pin rises"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in the clock of its domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "scan mode passes both reset pins straight to their domains, past the synchronizers, and the tester holds them released while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["request", "acknowledge", "irq_level"]
reason = "APB request into core_clk, acknowledge and interrupt level into apb_clk, each a registered level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["held_address", "held_write", "held_wdata", "held_strobe", "core_rdata"]
reason = "held APB address and data, used by the core only while the synchronized request is high, and the core's read data, loaded into apb_prdata only once the synchronized acknowledge is high; both are loaded only while no request is outstanding"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Five taps per rail from the chip's core ring, each a TopMetal2 stub at
# the die edge: north at a quarter, a half and three quarters of the die
# width, south at a third and two thirds, VDD 7 um west of each point and
# VSS 7 um east. The two sources lines are generated: make power-sources
# writes them from the pin centres that the grid stage reports.
[power]
sources.VDD = [["TopMetal2", 723.800, 1952.370], ["TopMetal2", 1454.600, 1952.370], ["TopMetal2", 2185.400, 1952.370], ["TopMetal2", 967.400, 5.670], ["TopMetal2", 1941.800, 5.670]]
sources.VSS = [["TopMetal2", 737.800, 1952.370], ["TopMetal2", 1468.600, 1952.370], ["TopMetal2", 2199.400, 1952.370], ["TopMetal2", 981.400, 5.670], ["TopMetal2", 1955.800, 5.670]]

# Added to each SRAM instance: the datasheet's access energy over the
# Liberty power at the peak workload's access rate (specification 16.3).
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 1.21
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.40
