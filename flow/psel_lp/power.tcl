# psel_lp power on the workload at TT, as the sign-off measured it on run 17's first build
# (build/signoff/psel_lp/report.json: power_mw 37.24, leakage_power_mw 1.297). The functional timing
# model at TT carries it (flow/common/views.tcl), and make view-power checks it against the signing run.
set block(view_power,func,TT) {dynamic_mw 35.943 leakage_mw 1.297 clock clk period_ns 1.25 source "the workload at TT, run 17"}
