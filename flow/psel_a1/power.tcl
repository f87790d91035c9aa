# psel_a1 power on the workload at TT, as the sign-off measured it on run 20's first build
# (build/signoff/psel_a1/report.json: power_mw 37.253, leakage_power_mw 1.297). The functional timing
# model at TT carries it (flow/common/views.tcl), and make view-power checks it against the signing run.
set block(view_power,func,TT) {dynamic_mw 35.956 leakage_mw 1.297 clock clk period_ns 1.25 source "the workload at TT, run 20"}
