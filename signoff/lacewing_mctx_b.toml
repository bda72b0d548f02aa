include = "signoff/lacewing_mctx_b.limits.toml"
name = "lacewing_mctx-b"
design = "design.json"
patience = 3

# Stepping B is an ECO on the routed A block
[vars]
a_out = "build/flow/a"
b_out = "build/flow/b"

[files]
synth = "$a_out/synth.v"
odb = "$b_out/final.odb"
gds = "$b_out/final.gds"

[frozen]
start = "$a_out/final.odb"
keep = ["clock_tree", "pins", "outline", "logic", "placement", "ports"]
# Spare cells added by the ECO
except = ["spare_*"]
reason = "the ECO adds spare cells for a metal-only fix with every input tied low, but the check counts each cell with a clock pin as a sink of the clock tree and each flip-flop as an end point of the logic, whatever drives them"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "eco/shift_b.sdc"]

# Scan chains added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the floorplan stage swaps every flip-flop for its scan twin and the place stage stitches the chains, so the RTL ports are tied until then"


# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts a transfer on apb_psel in the setup phase, and apb_pready can't rise before the access phase because the acknowledge takes several pclk cycles to cross, so PENABLE carries nothing the slave needs"

# APB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xfer_req"]
reason = "four-phase request into the core through two flops (Lacewing-MCTX specification, APB and the clock crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_write", "u_apb.xfer_addr", "u_apb.xfer_wdata"]
reason = "held in registers while the request is up, and read by the core only after its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_ack"]
reason = "four-phase acknowledge back to the APB side through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata", "u_regs.xfer_err"]
reason = "stable while the acknowledge is high, and read by the APB side only after its synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted at once and released through a two-flop synchronizer in each receiving domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives every reset pin directly"

# Chip supply
# The chip crosses the block with TopMetal2 straps every 150 um, starting
# 75 um from the south edge. The block is fed only where they cross its
# TopMetal1 straps.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 66.78, 75.00], ["TopMetal1", 66.78, 225.00], ["TopMetal1", 66.78, 375.00], ["TopMetal1", 66.78, 525.00], ["TopMetal1", 66.78, 675.00], ["TopMetal1", 142.38, 75.00], ["TopMetal1", 142.38, 225.00], ["TopMetal1", 142.38, 375.00], ["TopMetal1", 142.38, 525.00], ["TopMetal1", 142.38, 675.00], ["TopMetal1", 217.98, 75.00], ["TopMetal1", 217.98, 225.00], ["TopMetal1", 217.98, 375.00], ["TopMetal1", 217.98, 525.00], ["TopMetal1", 217.98, 675.00], ["TopMetal1", 293.58, 75.00], ["TopMetal1", 293.58, 225.00], ["TopMetal1", 293.58, 375.00], ["TopMetal1", 293.58, 525.00], ["TopMetal1", 293.58, 675.00], ["TopMetal1", 369.18, 75.00], ["TopMetal1", 369.18, 225.00], ["TopMetal1", 369.18, 375.00], ["TopMetal1", 369.18, 525.00], ["TopMetal1", 369.18, 675.00], ["TopMetal1", 444.78, 75.00], ["TopMetal1", 444.78, 225.00], ["TopMetal1", 444.78, 375.00], ["TopMetal1", 444.78, 525.00], ["TopMetal1", 444.78, 675.00], ["TopMetal1", 520.38, 75.00], ["TopMetal1", 520.38, 225.00], ["TopMetal1", 520.38, 375.00], ["TopMetal1", 520.38, 525.00], ["TopMetal1", 520.38, 675.00], ["TopMetal1", 595.98, 75.00], ["TopMetal1", 595.98, 225.00], ["TopMetal1", 595.98, 375.00], ["TopMetal1", 595.98, 525.00], ["TopMetal1", 595.98, 675.00], ["TopMetal1", 671.58, 75.00], ["TopMetal1", 671.58, 225.00], ["TopMetal1", 671.58, 375.00], ["TopMetal1", 671.58, 525.00], ["TopMetal1", 671.58, 675.00], ["TopMetal1", 747.18, 75.00], ["TopMetal1", 747.18, 225.00], ["TopMetal1", 747.18, 375.00], ["TopMetal1", 747.18, 525.00], ["TopMetal1", 747.18, 675.00], ["TopMetal1", 822.78, 75.00], ["TopMetal1", 822.78, 225.00], ["TopMetal1", 822.78, 375.00], ["TopMetal1", 822.78, 525.00], ["TopMetal1", 822.78, 675.00], ["TopMetal1", 898.38, 75.00], ["TopMetal1", 898.38, 225.00], ["TopMetal1", 898.38, 375.00], ["TopMetal1", 898.38, 525.00], ["TopMetal1", 898.38, 675.00], ["TopMetal1", 973.98, 75.00], ["TopMetal1", 973.98, 225.00], ["TopMetal1", 973.98, 375.00], ["TopMetal1", 973.98, 525.00], ["TopMetal1", 973.98, 675.00], ["TopMetal1", 1049.58, 75.00], ["TopMetal1", 1049.58, 225.00], ["TopMetal1", 1049.58, 375.00], ["TopMetal1", 1049.58, 525.00], ["TopMetal1", 1049.58, 675.00], ["TopMetal1", 1125.18, 75.00], ["TopMetal1", 1125.18, 225.00], ["TopMetal1", 1125.18, 375.00], ["TopMetal1", 1125.18, 525.00], ["TopMetal1", 1125.18, 675.00], ["TopMetal1", 1200.78, 75.00], ["TopMetal1", 1200.78, 225.00], ["TopMetal1", 1200.78, 375.00], ["TopMetal1", 1200.78, 525.00], ["TopMetal1", 1200.78, 675.00], ["TopMetal1", 1276.38, 75.00], ["TopMetal1", 1276.38, 225.00], ["TopMetal1", 1276.38, 375.00], ["TopMetal1", 1276.38, 525.00], ["TopMetal1", 1276.38, 675.00], ["TopMetal1", 1351.98, 75.00], ["TopMetal1", 1351.98, 225.00], ["TopMetal1", 1351.98, 375.00], ["TopMetal1", 1351.98, 525.00], ["TopMetal1", 1351.98, 675.00], ["TopMetal1", 1427.58, 75.00], ["TopMetal1", 1427.58, 225.00], ["TopMetal1", 1427.58, 375.00], ["TopMetal1", 1427.58, 525.00], ["TopMetal1", 1427.58, 675.00], ["TopMetal1", 1503.18, 75.00], ["TopMetal1", 1503.18, 225.00], ["TopMetal1", 1503.18, 375.00], ["TopMetal1", 1503.18, 525.00], ["TopMetal1", 1503.18, 675.00], ["TopMetal1", 1578.78, 75.00], ["TopMetal1", 1578.78, 225.00], ["TopMetal1", 1578.78, 375.00], ["TopMetal1", 1578.78, 525.00], ["TopMetal1", 1578.78, 675.00], ["TopMetal1", 1654.38, 75.00], ["TopMetal1", 1654.38, 225.00], ["TopMetal1", 1654.38, 375.00], ["TopMetal1", 1654.38, 525.00], ["TopMetal1", 1654.38, 675.00], ["TopMetal1", 1729.98, 75.00], ["TopMetal1", 1729.98, 225.00], ["TopMetal1", 1729.98, 375.00], ["TopMetal1", 1729.98, 525.00], ["TopMetal1", 1729.98, 675.00], ["TopMetal1", 1805.58, 75.00], ["TopMetal1", 1805.58, 225.00], ["TopMetal1", 1805.58, 375.00], ["TopMetal1", 1805.58, 525.00], ["TopMetal1", 1805.58, 675.00], ["TopMetal1", 1881.18, 75.00], ["TopMetal1", 1881.18, 225.00], ["TopMetal1", 1881.18, 375.00], ["TopMetal1", 1881.18, 525.00], ["TopMetal1", 1881.18, 675.00], ["TopMetal1", 1956.78, 75.00], ["TopMetal1", 1956.78, 225.00], ["TopMetal1", 1956.78, 375.00], ["TopMetal1", 1956.78, 525.00], ["TopMetal1", 1956.78, 675.00], ["TopMetal1", 2032.38, 75.00], ["TopMetal1", 2032.38, 225.00], ["TopMetal1", 2032.38, 375.00], ["TopMetal1", 2032.38, 525.00], ["TopMetal1", 2032.38, 675.00], ["TopMetal1", 2107.98, 75.00], ["TopMetal1", 2107.98, 225.00], ["TopMetal1", 2107.98, 375.00], ["TopMetal1", 2107.98, 525.00], ["TopMetal1", 2107.98, 675.00], ["TopMetal1", 2183.58, 75.00], ["TopMetal1", 2183.58, 225.00], ["TopMetal1", 2183.58, 375.00], ["TopMetal1", 2183.58, 525.00], ["TopMetal1", 2183.58, 675.00], ["TopMetal1", 2259.18, 75.00], ["TopMetal1", 2259.18, 225.00], ["TopMetal1", 2259.18, 375.00], ["TopMetal1", 2259.18, 525.00], ["TopMetal1", 2259.18, 675.00], ["TopMetal1", 2334.78, 75.00], ["TopMetal1", 2334.78, 225.00], ["TopMetal1", 2334.78, 375.00], ["TopMetal1", 2334.78, 525.00], ["TopMetal1", 2334.78, 675.00], ["TopMetal1", 2410.38, 75.00], ["TopMetal1", 2410.38, 225.00], ["TopMetal1", 2410.38, 375.00], ["TopMetal1", 2410.38, 525.00], ["TopMetal1", 2410.38, 675.00], ["TopMetal1", 2485.98, 75.00], ["TopMetal1", 2485.98, 225.00], ["TopMetal1", 2485.98, 375.00], ["TopMetal1", 2485.98, 525.00], ["TopMetal1", 2485.98, 675.00], ["TopMetal1", 2561.58, 75.00], ["TopMetal1", 2561.58, 225.00], ["TopMetal1", 2561.58, 375.00], ["TopMetal1", 2561.58, 525.00], ["TopMetal1", 2561.58, 675.00], ["TopMetal1", 2637.18, 75.00], ["TopMetal1", 2637.18, 225.00], ["TopMetal1", 2637.18, 375.00], ["TopMetal1", 2637.18, 525.00], ["TopMetal1", 2637.18, 675.00]]
sources.VSS = [["TopMetal1", 28.98, 75.00], ["TopMetal1", 28.98, 225.00], ["TopMetal1", 28.98, 375.00], ["TopMetal1", 28.98, 525.00], ["TopMetal1", 28.98, 675.00], ["TopMetal1", 104.58, 75.00], ["TopMetal1", 104.58, 225.00], ["TopMetal1", 104.58, 375.00], ["TopMetal1", 104.58, 525.00], ["TopMetal1", 104.58, 675.00], ["TopMetal1", 180.18, 75.00], ["TopMetal1", 180.18, 225.00], ["TopMetal1", 180.18, 375.00], ["TopMetal1", 180.18, 525.00], ["TopMetal1", 180.18, 675.00], ["TopMetal1", 255.78, 75.00], ["TopMetal1", 255.78, 225.00], ["TopMetal1", 255.78, 375.00], ["TopMetal1", 255.78, 525.00], ["TopMetal1", 255.78, 675.00], ["TopMetal1", 331.38, 75.00], ["TopMetal1", 331.38, 225.00], ["TopMetal1", 331.38, 375.00], ["TopMetal1", 331.38, 525.00], ["TopMetal1", 331.38, 675.00], ["TopMetal1", 406.98, 75.00], ["TopMetal1", 406.98, 225.00], ["TopMetal1", 406.98, 375.00], ["TopMetal1", 406.98, 525.00], ["TopMetal1", 406.98, 675.00], ["TopMetal1", 482.58, 75.00], ["TopMetal1", 482.58, 225.00], ["TopMetal1", 482.58, 375.00], ["TopMetal1", 482.58, 525.00], ["TopMetal1", 482.58, 675.00], ["TopMetal1", 558.18, 75.00], ["TopMetal1", 558.18, 225.00], ["TopMetal1", 558.18, 375.00], ["TopMetal1", 558.18, 525.00], ["TopMetal1", 558.18, 675.00], ["TopMetal1", 633.78, 75.00], ["TopMetal1", 633.78, 225.00], ["TopMetal1", 633.78, 375.00], ["TopMetal1", 633.78, 525.00], ["TopMetal1", 633.78, 675.00], ["TopMetal1", 709.38, 75.00], ["TopMetal1", 709.38, 225.00], ["TopMetal1", 709.38, 375.00], ["TopMetal1", 709.38, 525.00], ["TopMetal1", 709.38, 675.00], ["TopMetal1", 784.98, 75.00], ["TopMetal1", 784.98, 225.00], ["TopMetal1", 784.98, 375.00], ["TopMetal1", 784.98, 525.00], ["TopMetal1", 784.98, 675.00], ["TopMetal1", 860.58, 75.00], ["TopMetal1", 860.58, 225.00], ["TopMetal1", 860.58, 375.00], ["TopMetal1", 860.58, 525.00], ["TopMetal1", 860.58, 675.00], ["TopMetal1", 936.18, 75.00], ["TopMetal1", 936.18, 225.00], ["TopMetal1", 936.18, 375.00], ["TopMetal1", 936.18, 525.00], ["TopMetal1", 936.18, 675.00], ["TopMetal1", 1011.78, 75.00], ["TopMetal1", 1011.78, 225.00], ["TopMetal1", 1011.78, 375.00], ["TopMetal1", 1011.78, 525.00], ["TopMetal1", 1011.78, 675.00], ["TopMetal1", 1087.38, 75.00], ["TopMetal1", 1087.38, 225.00], ["TopMetal1", 1087.38, 375.00], ["TopMetal1", 1087.38, 525.00], ["TopMetal1", 1087.38, 675.00], ["TopMetal1", 1162.98, 75.00], ["TopMetal1", 1162.98, 225.00], ["TopMetal1", 1162.98, 375.00], ["TopMetal1", 1162.98, 525.00], ["TopMetal1", 1162.98, 675.00], ["TopMetal1", 1238.58, 75.00], ["TopMetal1", 1238.58, 225.00], ["TopMetal1", 1238.58, 375.00], ["TopMetal1", 1238.58, 525.00], ["TopMetal1", 1238.58, 675.00], ["TopMetal1", 1314.18, 75.00], ["TopMetal1", 1314.18, 225.00], ["TopMetal1", 1314.18, 375.00], ["TopMetal1", 1314.18, 525.00], ["TopMetal1", 1314.18, 675.00], ["TopMetal1", 1389.78, 75.00], ["TopMetal1", 1389.78, 225.00], ["TopMetal1", 1389.78, 375.00], ["TopMetal1", 1389.78, 525.00], ["TopMetal1", 1389.78, 675.00], ["TopMetal1", 1465.38, 75.00], ["TopMetal1", 1465.38, 225.00], ["TopMetal1", 1465.38, 375.00], ["TopMetal1", 1465.38, 525.00], ["TopMetal1", 1465.38, 675.00], ["TopMetal1", 1540.98, 75.00], ["TopMetal1", 1540.98, 225.00], ["TopMetal1", 1540.98, 375.00], ["TopMetal1", 1540.98, 525.00], ["TopMetal1", 1540.98, 675.00], ["TopMetal1", 1616.58, 75.00], ["TopMetal1", 1616.58, 225.00], ["TopMetal1", 1616.58, 375.00], ["TopMetal1", 1616.58, 525.00], ["TopMetal1", 1616.58, 675.00], ["TopMetal1", 1692.18, 75.00], ["TopMetal1", 1692.18, 225.00], ["TopMetal1", 1692.18, 375.00], ["TopMetal1", 1692.18, 525.00], ["TopMetal1", 1692.18, 675.00], ["TopMetal1", 1767.78, 75.00], ["TopMetal1", 1767.78, 225.00], ["TopMetal1", 1767.78, 375.00], ["TopMetal1", 1767.78, 525.00], ["TopMetal1", 1767.78, 675.00], ["TopMetal1", 1843.38, 75.00], ["TopMetal1", 1843.38, 225.00], ["TopMetal1", 1843.38, 375.00], ["TopMetal1", 1843.38, 525.00], ["TopMetal1", 1843.38, 675.00], ["TopMetal1", 1918.98, 75.00], ["TopMetal1", 1918.98, 225.00], ["TopMetal1", 1918.98, 375.00], ["TopMetal1", 1918.98, 525.00], ["TopMetal1", 1918.98, 675.00], ["TopMetal1", 1994.58, 75.00], ["TopMetal1", 1994.58, 225.00], ["TopMetal1", 1994.58, 375.00], ["TopMetal1", 1994.58, 525.00], ["TopMetal1", 1994.58, 675.00], ["TopMetal1", 2070.18, 75.00], ["TopMetal1", 2070.18, 225.00], ["TopMetal1", 2070.18, 375.00], ["TopMetal1", 2070.18, 525.00], ["TopMetal1", 2070.18, 675.00], ["TopMetal1", 2145.78, 75.00], ["TopMetal1", 2145.78, 225.00], ["TopMetal1", 2145.78, 375.00], ["TopMetal1", 2145.78, 525.00], ["TopMetal1", 2145.78, 675.00], ["TopMetal1", 2221.38, 75.00], ["TopMetal1", 2221.38, 225.00], ["TopMetal1", 2221.38, 375.00], ["TopMetal1", 2221.38, 525.00], ["TopMetal1", 2221.38, 675.00], ["TopMetal1", 2296.98, 75.00], ["TopMetal1", 2296.98, 225.00], ["TopMetal1", 2296.98, 375.00], ["TopMetal1", 2296.98, 525.00], ["TopMetal1", 2296.98, 675.00], ["TopMetal1", 2372.58, 75.00], ["TopMetal1", 2372.58, 225.00], ["TopMetal1", 2372.58, 375.00], ["TopMetal1", 2372.58, 525.00], ["TopMetal1", 2372.58, 675.00], ["TopMetal1", 2448.18, 75.00], ["TopMetal1", 2448.18, 225.00], ["TopMetal1", 2448.18, 375.00], ["TopMetal1", 2448.18, 525.00], ["TopMetal1", 2448.18, 675.00], ["TopMetal1", 2523.78, 75.00], ["TopMetal1", 2523.78, 225.00], ["TopMetal1", 2523.78, 375.00], ["TopMetal1", 2523.78, 525.00], ["TopMetal1", 2523.78, 675.00], ["TopMetal1", 2599.38, 75.00], ["TopMetal1", 2599.38, 225.00], ["TopMetal1", 2599.38, 375.00], ["TopMetal1", 2599.38, 525.00], ["TopMetal1", 2599.38, 675.00]]
