# ============================================================================
# pfm_common.toml : modes, macros, ports and structure of both levels
# ============================================================================

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
# Each SRAM's views are the kit's own, the ones that the flow places, routes
# and repairs with. The macros' fast views are characterized at -55 C. The
# 1P 256x64 SRAM is also installed with the flow scripts, whose copy of its
# LEF, GDS and Liberty differs from the kit's: sign-off names the kit's.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

# ---------------------------------------------------------------- ports outside the specification's budgets
[[timing.port]]
name   = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
driver = "sg13g2_buf_2"

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.4]
load_ff   = 20

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 20

[[timing.port]]
name      = ["dm_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.8]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = ["sec_strobe"]
modes     = ["shift"]
input_ns  = [0.0, 4.7]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = ["pd_*"]
modes     = ["shift"]
output_ns = [0.0, 3.4]
load_ff   = 20

[[timing.port]]
name      = ["rp_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["irq"]
modes     = ["shift"]
output_ns = [0.0, 4.7]
load_ff   = 20

# ---------------------------------------------------------------- netlist structure
[[allow]]
what   = "unread_input"
names  = ["rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]", "rp_wdata[9]", "rp_wdata[10]",
          "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]",
          "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]",
          "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "no register has a writable field above bit 3, so the upper write data is never read"

# ---------------------------------------------------------------- clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the ports drive every flop while the tester holds them inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["port_request"]
to     = ["u_regs.u_request_sync.first_stage"]
reason = "request level of the register port's four-phase handshake, into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["port_acknowledge"]
to     = ["u_regport.u_acknowledge_sync.first_stage"]
reason = "acknowledge level of the register port's handshake, back into the port clock"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "interrupt"]
reason = "core ready and interrupt are static levels in the core clock, each taken into the port clock by its own synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["port_write", "port_address", "port_wdata"]
gated_by = ["u_regs.request_sync"]
reason   = "held without reset and loaded only while no request is raised, then captured once the synchronized request rises"

[[crossing]]
scheme   = "qualified"
from     = ["port_rdata"]
gated_by = ["u_regport.acknowledge_sync"]
reason   = "held read data, loaded before the acknowledge rises and captured once the synchronized acknowledge is seen"

# ---------------------------------------------------------------- inserted test logic
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis, and functional mode holds the scan enable and test mode low"
