include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"
patience = 4

[files]
synth = "build/xbar_top/results/sky130hd/xbar_top/base/1_2_yosys.v"
odb = "build/xbar_top/results/sky130hd/xbar_top/eco/6_final.odb"
gds = "build/xbar_top/results/sky130hd/xbar_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

# The queue macro's LEF is the flow's run-time copy, which gives each input
# pin a gate area for antenna repair. Its model is the kit's with the bench's
# backdoor bound in, which inverts a bit of a stored entry from inside the
# macro, so that it reaches the entry in the netlists too.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/xbar_sram_backdoor.sv"]

[[macro]]
name = "xbar_slice"
lef = "build/xbar_slice/views/xbar_slice.lef"
gds = "build/xbar_slice/results/sky130hd/xbar_slice/eco/6_final.gds"
lib = { slow = "build/xbar_slice/views/xbar_slice_slow.lib", typical = "build/xbar_slice/views/xbar_slice_typical.lib", fast = "build/xbar_slice/views/xbar_slice_fast.lib" }

# The kit's Liberty limits the slew at the macros' address and mask pins to
# 0.04 ns, which no cell meets; the SDC's 1.5 ns limit holds them instead.
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the kit's 0.04 ns slew limit on the SRAM's address and mask pins is below any cell's output slew"

# test ports, with the lanes' budget in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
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

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout"

# write data bits that no register takes
[[allow]]
what = "unread_input"
names = ["apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]"]
reason = "no register has a field in bits 21 to 16, so the slave ignores them on a write"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through xbar_reset_sync in clk and in pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode hands the reset pins straight to the flops, and they stay still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack"]
reason = "request and acknowledge levels of the apb handshake, each taken through an xbar_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_apb.response_*"]
reason = "address, data and answer are held while the sender's level is up and taken only after the other side has synchronized it"

# coverage exclusions
[[coverage.exclude]]
module = "xbar_egress"
text = ["if (skid_count == 2'd2 && load) begin"]
reason = "a word loads only on a grant or a close, which the arbiter gives only while room is high, that is while the skid buffer holds fewer than two words"

[[coverage.exclude]]
module = "xbar_scheduler"
text = ["loaded_capped[t] = loaded > SUM_FULL ? CREDIT_FULL : credit_t'(loaded);"]
reason = "a report with good parity carries a free count of at most XP_DEPTH, and the grants in flight are never negative. ERR_INJECT kind 5 inverts a single bit, which the parity always shows"

[[coverage.exclude]]
module = "xbar_scrubber"
text = ["if (&scrub_grant) begin"]
reason = "during initialization rx_ready is low and the same reset has emptied every queue, so no ingress write or scheduler read takes port 0 of any pair from the scrubber"
