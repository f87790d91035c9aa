# psel_b0 power on the workload at TT, as the sign-off measured it on run 23's first signing run
# (build/signoff/psel_b0/report.json: power_mw 37.407, leakage_power_mw 1.295). The functional timing
# model at TT carries it (flow/common/views.tcl), and make view-power checks it against the signing run.
set block(view_power,func,TT) {dynamic_mw 36.112 leakage_mw 1.295 clock clk period_ns 1.25 source "the workload at TT, run 23"}
