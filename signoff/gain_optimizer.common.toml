design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/gain_optimizer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gain_optimizer.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage synchronizer on core_clk"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the chains and their lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock domain to the other; it is transparent while the launching flip-flop's clock is low, lies on the shift path only, and has its reset tied inactive"

# the status-packet case: the bench runs twelve cases at most, all of them the locked ones, so the case on the fit
# fields of packets that leave while a fit runs is a second run set of the same bench
[[extra_bench]]
top = "gain_optimizer_tb"
files = ["tb/gain_optimizer_tb.sv"]
plusargs = ["+case=status_fit"]
