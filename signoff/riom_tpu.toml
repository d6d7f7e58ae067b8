include = "signoff/riom_tpu.limits.toml"
design = "design.json"
patience = 4

# A run kept in another build folder is judged with -D build=FOLDER.
[vars]
build = "build/riom_tpu"

[files]
synth = "$build/synth/riom_tpu.v"
odb = "$build/final/riom_tpu.odb"
gds = "$build/final/riom_tpu.gds"

# The chains are stitched by location at placement, so the scan ports are
# rewired there and the netlists compare with scan held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, in ten chains by location"

# CROSSINGS
# The three clocks are asynchronous. Resets first, then synchronizers and the
# data that they qualify, then the capture macros' port B in each mode.
[[crossing]]
scheme = "reset"
from = ["rst_timer_n"]
to = ["u_timer_reset_sync.held", "u_timer_reset_sync.meta"]
reason = "timer reset, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_host_reset_sync.held", "u_host_reset_sync.meta"]
reason = "host reset, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.held", "u_tap.u_reset_sync.meta"]
reason = "TAP reset, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_host_reset_sync.held", "u_timer_reset_sync.held"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, which clears the capture buffer pointers synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["bist_running", "g_engine[*].u_capture_buffer.read_active", "g_engine[*].u_capture_buffer.read_gray", "g_engine[*].u_capture_buffer.stopped", "g_engine[*].u_capture_buffer.write_active", "g_engine[*].u_capture_buffer.write_gray", "g_engine[*].u_mbist.done", "g_engine[*].u_mbist.fail", "g_engine[*].u_mbist.stop_req", "u_host_bridge.ack", "u_host_bridge.busy", "u_host_if.bridge_req", "u_tap.bist_request"]
reason = "single-bit handshakes, status and the capture buffers' activity flags, and Gray-coded capture buffer pointers, each through a two-flop tpu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.bridge_addr", "u_host_if.bridge_wdata", "u_host_if.bridge_we"]
reason = "the host interface holds address, data and direction stable from the request edge until the synchronized acknowledge; the timer side acts only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.rdata"]
to = ["u_host_if.host_rdata"]
reason = "the bridge holds its read data stable while it acknowledges, and the host side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["g_engine[*].u_capture_buffer.u_sram.u_macro.B_DOUT", "g_engine[*].u_mbist.a_bist_wen", "g_engine[*].u_mbist.a_bist_ren", "g_engine[*].u_mbist.b_bist_men", "g_engine[*].u_mbist.pin_value", "g_engine[*].u_mbist.a_bist_addr"]
reason = "the BIST controller reaches a capture macro's port B only while BIST runs, when port B is clocked by clk_timer (bist mode); in func mode BIST_EN is low and the controller never samples B_DOUT"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["g_engine[*].u_capture_buffer.b_enable", "g_engine[*].u_capture_buffer.b_addr", "g_engine[*].u_capture_buffer.u_sram.u_macro.B_DOUT"]
reason = "BIST stops the host side of the capture buffer through a synchronized handshake before BIST_EN rises, so its port B registers hold still while port B runs on clk_timer"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Power is read over the measured loops of the full-load run, after the
# programs are loaded.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
