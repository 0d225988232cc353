include = "signoff/xbar_slice.limits.toml"
design = "designs/xbar_slice.json"

[files]
synth = "build/xbar_slice/results/sky130hd/xbar_slice/base/1_2_yosys.v"
odb = "build/xbar_slice/results/sky130hd/xbar_slice/eco/6_final.odb"
gds = "build/xbar_slice/results/sky130hd/xbar_slice/eco/6_final.gds"

# The queue macros stand in the top's bench, which tests the slice in place.
# Their model is the kit's with the bench's backdoor bound in, as at the top.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/xbar_sram_backdoor.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbar_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice_shift.sdc"]

# Port budgets of the partition, measured from the mean clock arrival at its
# registers. Registered outputs leave 7.0 ns to the top. Inputs from the
# spine stations arrive by 2.5 ns, the other outputs' locks, decoded at the
# top from their slices' lock pins, by 6.0 ns, those from the top's
# registers by 3.0 ns and the reset by 4.0 ns. The lock pins leave 8.5 ns,
# so that the top keeps 2.739 ns for that decode. The root gate's enable, a
# path through the activity detector, leaves 3.0 ns to the top's gate
# controller. The lanes keep the top's 4.8 ns plus 0.4 ns for
# its port buffers, and SRAM read data arrives after the falling edge.
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["voq_rd_data*"]
modes = ["func"]
input_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["xi_*", "xo_*", "credit_*", "report_*", "own_locks*", "wake", "route_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["lock_*"]
modes = ["func"]
output_ns = [0.0, 8.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["held_elsewhere*"]
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["init_done", "fault_*", "inject_*", "peak_clear", "credit_peak*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["active"]
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["voq_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan shift: a tester budget on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the clock port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan flops replace the flops after the floorplan, and the chains are
# stitched after placement, so the enable and the chain ports are the
# layout's. Functional mode holds the enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout"

# coverage exclusions
[[coverage.exclude]]
module = "xbar_egress"
text = ["if (skid_count == 2'd2 && load) begin"]
reason = "a word loads only on a grant or a close, which the arbiter gives only while room is high, that is while the skid buffer holds fewer than two words"

[[coverage.exclude]]
module = "xbar_scheduler"
text = ["loaded_capped[t] = loaded > SUM_FULL ? CREDIT_FULL : credit_t'(loaded);"]
reason = "a report with good parity carries a free count of at most XP_DEPTH, and the grants in flight are never negative. ERR_INJECT kind 5 inverts a single bit, which the parity always shows"
