# -----------------------------------------------------------------------------
# bru_common.toml : sign-off settings shared by every layout of the BRU
# -----------------------------------------------------------------------------

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bru_shift.sdc"]

# =============================================================================
# Corners
# =============================================================================

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# =============================================================================
# SRAM macros
# =============================================================================

# The PDK has no fast_1p32V_m40C view of its SRAMs. The fast_1p32V_m55C view is
# the nearest, so it is paired with the fast corner by role.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

# =============================================================================
# Clock domain crossings
# =============================================================================

# Resets in functional mode
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset is synchronised for assertion and release on core_clk"

[[crossing]]
scheme = "reset"
from   = ["preset_n"]
modes  = ["func"]
reason = "APB reset asserts asynchronously and is released through two flip-flops on pclk"

# Resets in shift mode
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "preset_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets inactive while shifting"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
reason = "four-phase request from pclk, two flip-flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge", "u_regs.ready"]
reason = "acknowledge and core ready flag from core_clk, two flip-flops each on pclk"

# APB held words
[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_write", "u_apb.held_address", "u_apb.held_data"]
reason = "loaded one pclk cycle before the request rises and held until it is acknowledged, then copied when the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
reason = "held by the core until the acknowledge falls, and taken on pclk only once the synchronised acknowledge is seen"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by placement, so the RTL leaves the scan ports open"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=workload"
