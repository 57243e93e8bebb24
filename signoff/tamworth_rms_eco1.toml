include = "signoff/tamworth_rms_eco1.limits.toml"
design = "eco/eco1_design.json"

# The 1.0 GHz block's build folder, built from ECO 1's patched RTL; -D flow=FOLDER judges another build
[vars]
flow = "build/eco1/flow"

[files]
synth = "$flow/results/1_2_yosys.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

# The 1.0 GHz grade: pixel clock period, crossings' bound and halo share in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PIXEL_PERIOD = "1000", CROSSING_DELAY = "1000", HALO_SHARE = "350" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CROSSING_DELAY = "1000" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop but the six synchronizer stages for a scan flop at the floorplan, and after global placement stitches sixteen chains by place, fifteen on clk and one on ring_clk, with scan_out (tied low in the RTL) rewired to each chain's last flop. Shift and test mode are held off in operation."

# Ring to pixel domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
reason = "Request of the four-phase handshake, synchronized by u_config.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding*"]
reason = "The ring domain loads the holding register only while the request and its synchronized acknowledge are low, and clears it only while the pixel domain is in reset. The pixel domain copies it only on its synchronized request, and only on a request that rose after its own last reset, which the ring domain raises only after the clear"

# Pixel to ring domain
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge*", "u_config.reload_request*"]
reason = "Acknowledge and reload request, synchronized by u_ring.u_acknowledge_sync and u_ring.u_reload_sync"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through reset synchronizers in each domain that they reach"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_pixel.u_second"]
modes = ["func"]
reason = "The pixel domain's synchronized reset enters the ring domain only through the reset synchronizer u_reset_sync_pixel_in_ring, which it asserts asynchronously and which releases on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed, and the ports drive the resets directly from the tester"

# Port budgets in scan shift, a fifth of the 10 ns shift period
[[timing.port]]
name = "raw_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "bayer_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "halo_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Scan ports, a fifth of the period in each mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Release views, committed in views/ from the ECO 1 block's hand-off
[[rebuilt]]
committed = "views/tamworth_rms.lef"
built = "build/eco1/handoff/tamworth_rms.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/eco1/handoff/*.sdc"

[[rebuilt]]
committed = "views/pin_match.txt"
built = "build/eco1/handoff/pin_match.txt"
