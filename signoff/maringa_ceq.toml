# Sign-off configuration of maringa_ceq
include = "signoff/maringa_ceq.limits.toml"
design = "design.json"

[files]
synth = "build/maringa_ceq/synth/maringa_ceq.v"
def = "build/maringa_ceq/final/maringa_ceq.def"
gds = "build/maringa_ceq/final/maringa_ceq_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Latch arrays
[[allow]]
what = "latch"
names = ["u_solver.u_iterate.g_word*", "u_regenerator.g_array*.u_channel.g_word*", "u_estimator.u_lags.u_window.g_word*"]
reason = "storage written a word at a time and read through a select is a latch array, as the specification's latch arrays section states: the solver's iterate (64 by 32), the regenerator's two channel-file arrays (32 by 24) and the estimator's sample window, each word a row of latches opened through its own clock gate on the inverted core clock"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta", "u_rst_core.synced"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer u_rst_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.meta", "u_rst_ring.synced"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through the two-flop reset synchronizer u_rst_ring"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core_ring.meta", "u_rst_core_ring.synced"]
modes = ["func"]
reason = "the ring sees the core reset at once through the ring-domain reset synchronizer u_rst_core_ring, which clears the ring's copy of the core's ready level, and releases it after two ring edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every flop's reset straight from the port and holds it released while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring.synced"]
to = ["u_config.u_ring_rst_sync.meta"]
reason = "the core takes the ring reset as data through the two-flop synchronizer u_ring_rst_sync and blocks configuration copies while it is low, so the ring reset never clears a core flop directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle"]
to = ["u_config.u_update_sync.meta"]
reason = "the update toggle changes once per ring update and reaches the core through the two-flop synchronizer u_update_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_config.staging"]
reason = "the shadow changes only at a ring update and never within one ring period after a toggle change, and the core stages it at most four core cycles after the synchronized update toggle differs from its last seen level, then applies it three cycles later only if no ring reset was seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ready"]
to = ["u_ring.u_ready_sync.meta"]
reason = "the core's ready level changes only at a core reset, a ring reset or the end of the settling after reset, and reaches the ring through the two-flop synchronizer u_ready_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.status_toggle"]
to = ["u_ring.u_status_sync.meta"]
reason = "the status toggle changes once per status handover and reaches the ring through the two-flop synchronizer u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold"]
to = ["u_ring.status"]
reason = "the core changes its status holding register only after the ring has acknowledged the previous toggle, and the ring copies it only when the synchronized status toggle differs from its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_ack"]
to = ["u_config.u_ack_sync.meta"]
reason = "the ring returns the status toggle's level as its acknowledge, which reaches the core through the two-flop synchronizer u_ack_sync"

# Clock, reset and test inputs come from the modem top's own buffers
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# Scan ports carry nothing in functional mode, and keep a nominal budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 20

# The tester drives and strobes every port a fifth of the shift period outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "chip_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Static drop is judged with the modem top feeding each TopMetal1 strap where its own TopMetal2 straps cross,
# assumed every 100 um (scripts/feed_points.py on the routed DEF)
[power]
sources.VDD = [
  ["TopMetal1", 47.88, 100.0], ["TopMetal1", 47.88, 200.0], ["TopMetal1", 47.88, 300.0], ["TopMetal1", 47.88, 400.0],
  ["TopMetal1", 47.88, 500.0], ["TopMetal1", 47.88, 600.0], ["TopMetal1", 47.88, 700.0], ["TopMetal1", 47.88, 800.0],
  ["TopMetal1", 47.88, 900.0], ["TopMetal1", 47.88, 1000.0], ["TopMetal1", 47.88, 1100.0], ["TopMetal1", 47.88, 1200.0],
  ["TopMetal1", 47.88, 1300.0], ["TopMetal1", 47.88, 1400.0], ["TopMetal1", 47.88, 1500.0], ["TopMetal1", 98.28, 100.0],
  ["TopMetal1", 98.28, 200.0], ["TopMetal1", 98.28, 300.0], ["TopMetal1", 98.28, 400.0], ["TopMetal1", 98.28, 500.0],
  ["TopMetal1", 98.28, 600.0], ["TopMetal1", 98.28, 700.0], ["TopMetal1", 98.28, 800.0], ["TopMetal1", 98.28, 900.0],
  ["TopMetal1", 98.28, 1000.0], ["TopMetal1", 98.28, 1100.0], ["TopMetal1", 98.28, 1200.0], ["TopMetal1", 98.28, 1300.0],
  ["TopMetal1", 98.28, 1400.0], ["TopMetal1", 98.28, 1500.0], ["TopMetal1", 148.68, 100.0], ["TopMetal1", 148.68, 200.0],
  ["TopMetal1", 148.68, 300.0], ["TopMetal1", 148.68, 400.0], ["TopMetal1", 148.68, 500.0], ["TopMetal1", 148.68, 600.0],
  ["TopMetal1", 148.68, 700.0], ["TopMetal1", 148.68, 800.0], ["TopMetal1", 148.68, 900.0], ["TopMetal1", 148.68, 1000.0],
  ["TopMetal1", 148.68, 1100.0], ["TopMetal1", 148.68, 1200.0], ["TopMetal1", 148.68, 1300.0], ["TopMetal1", 148.68, 1400.0],
  ["TopMetal1", 148.68, 1500.0], ["TopMetal1", 199.08, 100.0], ["TopMetal1", 199.08, 200.0], ["TopMetal1", 199.08, 300.0],
  ["TopMetal1", 199.08, 400.0], ["TopMetal1", 199.08, 500.0], ["TopMetal1", 199.08, 600.0], ["TopMetal1", 199.08, 700.0],
  ["TopMetal1", 199.08, 800.0], ["TopMetal1", 199.08, 900.0], ["TopMetal1", 199.08, 1000.0], ["TopMetal1", 199.08, 1100.0],
  ["TopMetal1", 199.08, 1200.0], ["TopMetal1", 199.08, 1300.0], ["TopMetal1", 199.08, 1400.0], ["TopMetal1", 199.08, 1500.0],
  ["TopMetal1", 249.48, 100.0], ["TopMetal1", 249.48, 200.0], ["TopMetal1", 249.48, 300.0], ["TopMetal1", 249.48, 400.0],
  ["TopMetal1", 249.48, 500.0], ["TopMetal1", 249.48, 600.0], ["TopMetal1", 249.48, 700.0], ["TopMetal1", 249.48, 800.0],
  ["TopMetal1", 249.48, 900.0], ["TopMetal1", 249.48, 1000.0], ["TopMetal1", 249.48, 1100.0], ["TopMetal1", 249.48, 1200.0],
  ["TopMetal1", 249.48, 1300.0], ["TopMetal1", 249.48, 1400.0], ["TopMetal1", 249.48, 1500.0], ["TopMetal1", 299.88, 100.0],
  ["TopMetal1", 299.88, 200.0], ["TopMetal1", 299.88, 300.0], ["TopMetal1", 299.88, 400.0], ["TopMetal1", 299.88, 500.0],
  ["TopMetal1", 299.88, 600.0], ["TopMetal1", 299.88, 700.0], ["TopMetal1", 299.88, 800.0], ["TopMetal1", 299.88, 900.0],
  ["TopMetal1", 299.88, 1000.0], ["TopMetal1", 299.88, 1100.0], ["TopMetal1", 299.88, 1200.0], ["TopMetal1", 299.88, 1300.0],
  ["TopMetal1", 299.88, 1400.0], ["TopMetal1", 299.88, 1500.0], ["TopMetal1", 350.28, 100.0], ["TopMetal1", 350.28, 200.0],
  ["TopMetal1", 350.28, 300.0], ["TopMetal1", 350.28, 400.0], ["TopMetal1", 350.28, 500.0], ["TopMetal1", 350.28, 600.0],
  ["TopMetal1", 350.28, 700.0], ["TopMetal1", 350.28, 800.0], ["TopMetal1", 350.28, 900.0], ["TopMetal1", 350.28, 1000.0],
  ["TopMetal1", 350.28, 1100.0], ["TopMetal1", 350.28, 1200.0], ["TopMetal1", 350.28, 1300.0], ["TopMetal1", 350.28, 1400.0],
  ["TopMetal1", 350.28, 1500.0], ["TopMetal1", 400.68, 100.0], ["TopMetal1", 400.68, 200.0], ["TopMetal1", 400.68, 300.0],
  ["TopMetal1", 400.68, 400.0], ["TopMetal1", 400.68, 500.0], ["TopMetal1", 400.68, 600.0], ["TopMetal1", 400.68, 700.0],
  ["TopMetal1", 400.68, 800.0], ["TopMetal1", 400.68, 900.0], ["TopMetal1", 400.68, 1000.0], ["TopMetal1", 400.68, 1100.0],
  ["TopMetal1", 400.68, 1200.0], ["TopMetal1", 400.68, 1300.0], ["TopMetal1", 400.68, 1400.0], ["TopMetal1", 400.68, 1500.0],
  ["TopMetal1", 451.08, 100.0], ["TopMetal1", 451.08, 200.0], ["TopMetal1", 451.08, 300.0], ["TopMetal1", 451.08, 400.0],
  ["TopMetal1", 451.08, 500.0], ["TopMetal1", 451.08, 600.0], ["TopMetal1", 451.08, 700.0], ["TopMetal1", 451.08, 800.0],
  ["TopMetal1", 451.08, 900.0], ["TopMetal1", 451.08, 1000.0], ["TopMetal1", 451.08, 1100.0], ["TopMetal1", 451.08, 1200.0],
  ["TopMetal1", 451.08, 1300.0], ["TopMetal1", 451.08, 1400.0], ["TopMetal1", 451.08, 1500.0], ["TopMetal1", 501.48, 100.0],
  ["TopMetal1", 501.48, 200.0], ["TopMetal1", 501.48, 300.0], ["TopMetal1", 501.48, 400.0], ["TopMetal1", 501.48, 500.0],
  ["TopMetal1", 501.48, 600.0], ["TopMetal1", 501.48, 700.0], ["TopMetal1", 501.48, 800.0], ["TopMetal1", 501.48, 900.0],
  ["TopMetal1", 501.48, 1000.0], ["TopMetal1", 501.48, 1100.0], ["TopMetal1", 501.48, 1200.0], ["TopMetal1", 501.48, 1300.0],
  ["TopMetal1", 501.48, 1400.0], ["TopMetal1", 501.48, 1500.0], ["TopMetal1", 551.88, 100.0], ["TopMetal1", 551.88, 200.0],
  ["TopMetal1", 551.88, 300.0], ["TopMetal1", 551.88, 400.0], ["TopMetal1", 551.88, 500.0], ["TopMetal1", 551.88, 600.0],
  ["TopMetal1", 551.88, 700.0], ["TopMetal1", 551.88, 800.0], ["TopMetal1", 551.88, 900.0], ["TopMetal1", 551.88, 1000.0],
  ["TopMetal1", 551.88, 1100.0], ["TopMetal1", 551.88, 1200.0], ["TopMetal1", 551.88, 1300.0], ["TopMetal1", 551.88, 1400.0],
  ["TopMetal1", 551.88, 1500.0], ["TopMetal1", 602.28, 100.0], ["TopMetal1", 602.28, 200.0], ["TopMetal1", 602.28, 300.0],
  ["TopMetal1", 602.28, 400.0], ["TopMetal1", 602.28, 500.0], ["TopMetal1", 602.28, 600.0], ["TopMetal1", 602.28, 700.0],
  ["TopMetal1", 602.28, 800.0], ["TopMetal1", 602.28, 900.0], ["TopMetal1", 602.28, 1000.0], ["TopMetal1", 602.28, 1100.0],
  ["TopMetal1", 602.28, 1200.0], ["TopMetal1", 602.28, 1300.0], ["TopMetal1", 602.28, 1400.0], ["TopMetal1", 602.28, 1500.0],
  ["TopMetal1", 652.68, 100.0], ["TopMetal1", 652.68, 200.0], ["TopMetal1", 652.68, 300.0], ["TopMetal1", 652.68, 400.0],
  ["TopMetal1", 652.68, 500.0], ["TopMetal1", 652.68, 600.0], ["TopMetal1", 652.68, 700.0], ["TopMetal1", 652.68, 800.0],
  ["TopMetal1", 652.68, 900.0], ["TopMetal1", 652.68, 1000.0], ["TopMetal1", 652.68, 1100.0], ["TopMetal1", 652.68, 1200.0],
  ["TopMetal1", 652.68, 1300.0], ["TopMetal1", 652.68, 1400.0], ["TopMetal1", 652.68, 1500.0], ["TopMetal1", 703.08, 100.0],
  ["TopMetal1", 703.08, 200.0], ["TopMetal1", 703.08, 300.0], ["TopMetal1", 703.08, 400.0], ["TopMetal1", 703.08, 500.0],
  ["TopMetal1", 703.08, 600.0], ["TopMetal1", 703.08, 700.0], ["TopMetal1", 703.08, 800.0], ["TopMetal1", 703.08, 900.0],
  ["TopMetal1", 703.08, 1000.0], ["TopMetal1", 703.08, 1100.0], ["TopMetal1", 703.08, 1200.0], ["TopMetal1", 703.08, 1300.0],
  ["TopMetal1", 703.08, 1400.0], ["TopMetal1", 703.08, 1500.0], ["TopMetal1", 753.48, 100.0], ["TopMetal1", 753.48, 200.0],
  ["TopMetal1", 753.48, 300.0], ["TopMetal1", 753.48, 400.0], ["TopMetal1", 753.48, 500.0], ["TopMetal1", 753.48, 600.0],
  ["TopMetal1", 753.48, 700.0], ["TopMetal1", 753.48, 800.0], ["TopMetal1", 753.48, 900.0], ["TopMetal1", 753.48, 1000.0],
  ["TopMetal1", 753.48, 1100.0], ["TopMetal1", 753.48, 1200.0], ["TopMetal1", 753.48, 1300.0], ["TopMetal1", 753.48, 1400.0],
  ["TopMetal1", 753.48, 1500.0], ["TopMetal1", 803.88, 100.0], ["TopMetal1", 803.88, 200.0], ["TopMetal1", 803.88, 300.0],
  ["TopMetal1", 803.88, 400.0], ["TopMetal1", 803.88, 500.0], ["TopMetal1", 803.88, 600.0], ["TopMetal1", 803.88, 700.0],
  ["TopMetal1", 803.88, 800.0], ["TopMetal1", 803.88, 900.0], ["TopMetal1", 803.88, 1000.0], ["TopMetal1", 803.88, 1100.0],
  ["TopMetal1", 803.88, 1200.0], ["TopMetal1", 803.88, 1300.0], ["TopMetal1", 803.88, 1400.0], ["TopMetal1", 803.88, 1500.0],
  ["TopMetal1", 854.28, 100.0], ["TopMetal1", 854.28, 200.0], ["TopMetal1", 854.28, 300.0], ["TopMetal1", 854.28, 400.0],
  ["TopMetal1", 854.28, 500.0], ["TopMetal1", 854.28, 600.0], ["TopMetal1", 854.28, 700.0], ["TopMetal1", 854.28, 800.0],
  ["TopMetal1", 854.28, 900.0], ["TopMetal1", 854.28, 1000.0], ["TopMetal1", 854.28, 1100.0], ["TopMetal1", 854.28, 1200.0],
  ["TopMetal1", 854.28, 1300.0], ["TopMetal1", 854.28, 1400.0], ["TopMetal1", 854.28, 1500.0], ["TopMetal1", 904.68, 100.0],
  ["TopMetal1", 904.68, 200.0], ["TopMetal1", 904.68, 300.0], ["TopMetal1", 904.68, 400.0], ["TopMetal1", 904.68, 500.0],
  ["TopMetal1", 904.68, 600.0], ["TopMetal1", 904.68, 700.0], ["TopMetal1", 904.68, 800.0], ["TopMetal1", 904.68, 900.0],
  ["TopMetal1", 904.68, 1000.0], ["TopMetal1", 904.68, 1100.0], ["TopMetal1", 904.68, 1200.0], ["TopMetal1", 904.68, 1300.0],
  ["TopMetal1", 904.68, 1400.0], ["TopMetal1", 904.68, 1500.0], ["TopMetal1", 955.08, 100.0], ["TopMetal1", 955.08, 200.0],
  ["TopMetal1", 955.08, 300.0], ["TopMetal1", 955.08, 400.0], ["TopMetal1", 955.08, 500.0], ["TopMetal1", 955.08, 600.0],
  ["TopMetal1", 955.08, 700.0], ["TopMetal1", 955.08, 800.0], ["TopMetal1", 955.08, 900.0], ["TopMetal1", 955.08, 1000.0],
  ["TopMetal1", 955.08, 1100.0], ["TopMetal1", 955.08, 1200.0], ["TopMetal1", 955.08, 1300.0], ["TopMetal1", 955.08, 1400.0],
  ["TopMetal1", 955.08, 1500.0], ["TopMetal1", 1005.48, 100.0], ["TopMetal1", 1005.48, 200.0], ["TopMetal1", 1005.48, 300.0],
  ["TopMetal1", 1005.48, 400.0], ["TopMetal1", 1005.48, 500.0], ["TopMetal1", 1005.48, 600.0], ["TopMetal1", 1005.48, 700.0],
  ["TopMetal1", 1005.48, 800.0], ["TopMetal1", 1005.48, 900.0], ["TopMetal1", 1005.48, 1000.0], ["TopMetal1", 1005.48, 1100.0],
  ["TopMetal1", 1005.48, 1200.0], ["TopMetal1", 1005.48, 1300.0], ["TopMetal1", 1005.48, 1400.0], ["TopMetal1", 1005.48, 1500.0],
  ["TopMetal1", 1055.88, 100.0], ["TopMetal1", 1055.88, 200.0], ["TopMetal1", 1055.88, 300.0], ["TopMetal1", 1055.88, 400.0],
  ["TopMetal1", 1055.88, 500.0], ["TopMetal1", 1055.88, 600.0], ["TopMetal1", 1055.88, 700.0], ["TopMetal1", 1055.88, 800.0],
  ["TopMetal1", 1055.88, 900.0], ["TopMetal1", 1055.88, 1000.0], ["TopMetal1", 1055.88, 1100.0], ["TopMetal1", 1055.88, 1200.0],
  ["TopMetal1", 1055.88, 1300.0], ["TopMetal1", 1055.88, 1400.0], ["TopMetal1", 1055.88, 1500.0], ["TopMetal1", 1106.28, 100.0],
  ["TopMetal1", 1106.28, 200.0], ["TopMetal1", 1106.28, 300.0], ["TopMetal1", 1106.28, 400.0], ["TopMetal1", 1106.28, 500.0],
  ["TopMetal1", 1106.28, 600.0], ["TopMetal1", 1106.28, 700.0], ["TopMetal1", 1106.28, 800.0], ["TopMetal1", 1106.28, 900.0],
  ["TopMetal1", 1106.28, 1000.0], ["TopMetal1", 1106.28, 1100.0], ["TopMetal1", 1106.28, 1200.0], ["TopMetal1", 1106.28, 1300.0],
  ["TopMetal1", 1106.28, 1400.0], ["TopMetal1", 1106.28, 1500.0], ["TopMetal1", 1156.68, 100.0], ["TopMetal1", 1156.68, 200.0],
  ["TopMetal1", 1156.68, 300.0], ["TopMetal1", 1156.68, 400.0], ["TopMetal1", 1156.68, 500.0], ["TopMetal1", 1156.68, 600.0],
  ["TopMetal1", 1156.68, 700.0], ["TopMetal1", 1156.68, 800.0], ["TopMetal1", 1156.68, 900.0], ["TopMetal1", 1156.68, 1000.0],
  ["TopMetal1", 1156.68, 1100.0], ["TopMetal1", 1156.68, 1200.0], ["TopMetal1", 1156.68, 1300.0], ["TopMetal1", 1156.68, 1400.0],
  ["TopMetal1", 1156.68, 1500.0], ["TopMetal1", 1207.08, 100.0], ["TopMetal1", 1207.08, 200.0], ["TopMetal1", 1207.08, 300.0],
  ["TopMetal1", 1207.08, 400.0], ["TopMetal1", 1207.08, 500.0], ["TopMetal1", 1207.08, 600.0], ["TopMetal1", 1207.08, 700.0],
  ["TopMetal1", 1207.08, 800.0], ["TopMetal1", 1207.08, 900.0], ["TopMetal1", 1207.08, 1000.0], ["TopMetal1", 1207.08, 1100.0],
  ["TopMetal1", 1207.08, 1200.0], ["TopMetal1", 1207.08, 1300.0], ["TopMetal1", 1207.08, 1400.0], ["TopMetal1", 1207.08, 1500.0],
  ["TopMetal1", 1257.48, 100.0], ["TopMetal1", 1257.48, 200.0], ["TopMetal1", 1257.48, 300.0], ["TopMetal1", 1257.48, 400.0],
  ["TopMetal1", 1257.48, 500.0], ["TopMetal1", 1257.48, 600.0], ["TopMetal1", 1257.48, 700.0], ["TopMetal1", 1257.48, 800.0],
  ["TopMetal1", 1257.48, 900.0], ["TopMetal1", 1257.48, 1000.0], ["TopMetal1", 1257.48, 1100.0], ["TopMetal1", 1257.48, 1200.0],
  ["TopMetal1", 1257.48, 1300.0], ["TopMetal1", 1257.48, 1400.0], ["TopMetal1", 1257.48, 1500.0], ["TopMetal1", 1307.88, 100.0],
  ["TopMetal1", 1307.88, 200.0], ["TopMetal1", 1307.88, 300.0], ["TopMetal1", 1307.88, 400.0], ["TopMetal1", 1307.88, 500.0],
  ["TopMetal1", 1307.88, 600.0], ["TopMetal1", 1307.88, 700.0], ["TopMetal1", 1307.88, 800.0], ["TopMetal1", 1307.88, 900.0],
  ["TopMetal1", 1307.88, 1000.0], ["TopMetal1", 1307.88, 1100.0], ["TopMetal1", 1307.88, 1200.0], ["TopMetal1", 1307.88, 1300.0],
  ["TopMetal1", 1307.88, 1400.0], ["TopMetal1", 1307.88, 1500.0], ["TopMetal1", 1358.28, 100.0], ["TopMetal1", 1358.28, 200.0],
  ["TopMetal1", 1358.28, 300.0], ["TopMetal1", 1358.28, 400.0], ["TopMetal1", 1358.28, 500.0], ["TopMetal1", 1358.28, 600.0],
  ["TopMetal1", 1358.28, 700.0], ["TopMetal1", 1358.28, 800.0], ["TopMetal1", 1358.28, 900.0], ["TopMetal1", 1358.28, 1000.0],
  ["TopMetal1", 1358.28, 1100.0], ["TopMetal1", 1358.28, 1200.0], ["TopMetal1", 1358.28, 1300.0], ["TopMetal1", 1358.28, 1400.0],
  ["TopMetal1", 1358.28, 1500.0], ["TopMetal1", 1408.68, 100.0], ["TopMetal1", 1408.68, 200.0], ["TopMetal1", 1408.68, 300.0],
  ["TopMetal1", 1408.68, 400.0], ["TopMetal1", 1408.68, 500.0], ["TopMetal1", 1408.68, 600.0], ["TopMetal1", 1408.68, 700.0],
  ["TopMetal1", 1408.68, 800.0], ["TopMetal1", 1408.68, 900.0], ["TopMetal1", 1408.68, 1000.0], ["TopMetal1", 1408.68, 1100.0],
  ["TopMetal1", 1408.68, 1200.0], ["TopMetal1", 1408.68, 1300.0], ["TopMetal1", 1408.68, 1400.0], ["TopMetal1", 1408.68, 1500.0],
  ["TopMetal1", 1459.08, 100.0], ["TopMetal1", 1459.08, 200.0], ["TopMetal1", 1459.08, 300.0], ["TopMetal1", 1459.08, 400.0],
  ["TopMetal1", 1459.08, 500.0], ["TopMetal1", 1459.08, 600.0], ["TopMetal1", 1459.08, 700.0], ["TopMetal1", 1459.08, 800.0],
  ["TopMetal1", 1459.08, 900.0], ["TopMetal1", 1459.08, 1000.0], ["TopMetal1", 1459.08, 1100.0], ["TopMetal1", 1459.08, 1200.0],
  ["TopMetal1", 1459.08, 1300.0], ["TopMetal1", 1459.08, 1400.0], ["TopMetal1", 1459.08, 1500.0], ["TopMetal1", 1509.48, 100.0],
  ["TopMetal1", 1509.48, 200.0], ["TopMetal1", 1509.48, 300.0], ["TopMetal1", 1509.48, 400.0], ["TopMetal1", 1509.48, 500.0],
  ["TopMetal1", 1509.48, 600.0], ["TopMetal1", 1509.48, 700.0], ["TopMetal1", 1509.48, 800.0], ["TopMetal1", 1509.48, 900.0],
  ["TopMetal1", 1509.48, 1000.0], ["TopMetal1", 1509.48, 1100.0], ["TopMetal1", 1509.48, 1200.0], ["TopMetal1", 1509.48, 1300.0],
  ["TopMetal1", 1509.48, 1400.0], ["TopMetal1", 1509.48, 1500.0], ["TopMetal1", 1559.88, 100.0], ["TopMetal1", 1559.88, 200.0],
  ["TopMetal1", 1559.88, 300.0], ["TopMetal1", 1559.88, 400.0], ["TopMetal1", 1559.88, 500.0], ["TopMetal1", 1559.88, 600.0],
  ["TopMetal1", 1559.88, 700.0], ["TopMetal1", 1559.88, 800.0], ["TopMetal1", 1559.88, 900.0], ["TopMetal1", 1559.88, 1000.0],
  ["TopMetal1", 1559.88, 1100.0], ["TopMetal1", 1559.88, 1200.0], ["TopMetal1", 1559.88, 1300.0], ["TopMetal1", 1559.88, 1400.0],
  ["TopMetal1", 1559.88, 1500.0], ["TopMetal1", 1610.28, 100.0], ["TopMetal1", 1610.28, 200.0], ["TopMetal1", 1610.28, 300.0],
  ["TopMetal1", 1610.28, 400.0], ["TopMetal1", 1610.28, 500.0], ["TopMetal1", 1610.28, 600.0], ["TopMetal1", 1610.28, 700.0],
  ["TopMetal1", 1610.28, 800.0], ["TopMetal1", 1610.28, 900.0], ["TopMetal1", 1610.28, 1000.0], ["TopMetal1", 1610.28, 1100.0],
  ["TopMetal1", 1610.28, 1200.0], ["TopMetal1", 1610.28, 1300.0], ["TopMetal1", 1610.28, 1400.0], ["TopMetal1", 1610.28, 1500.0],
  ["TopMetal1", 1660.68, 100.0], ["TopMetal1", 1660.68, 200.0], ["TopMetal1", 1660.68, 300.0], ["TopMetal1", 1660.68, 400.0],
  ["TopMetal1", 1660.68, 500.0], ["TopMetal1", 1660.68, 600.0], ["TopMetal1", 1660.68, 700.0], ["TopMetal1", 1660.68, 800.0],
  ["TopMetal1", 1660.68, 900.0], ["TopMetal1", 1660.68, 1000.0], ["TopMetal1", 1660.68, 1100.0], ["TopMetal1", 1660.68, 1200.0],
  ["TopMetal1", 1660.68, 1300.0], ["TopMetal1", 1660.68, 1400.0], ["TopMetal1", 1660.68, 1500.0], ["TopMetal1", 1711.08, 100.0],
  ["TopMetal1", 1711.08, 200.0], ["TopMetal1", 1711.08, 300.0], ["TopMetal1", 1711.08, 400.0], ["TopMetal1", 1711.08, 500.0],
  ["TopMetal1", 1711.08, 600.0], ["TopMetal1", 1711.08, 700.0], ["TopMetal1", 1711.08, 800.0], ["TopMetal1", 1711.08, 900.0],
  ["TopMetal1", 1711.08, 1000.0], ["TopMetal1", 1711.08, 1100.0], ["TopMetal1", 1711.08, 1200.0], ["TopMetal1", 1711.08, 1300.0],
  ["TopMetal1", 1711.08, 1400.0], ["TopMetal1", 1711.08, 1500.0], ["TopMetal1", 1761.48, 100.0], ["TopMetal1", 1761.48, 200.0],
  ["TopMetal1", 1761.48, 300.0], ["TopMetal1", 1761.48, 400.0], ["TopMetal1", 1761.48, 500.0], ["TopMetal1", 1761.48, 600.0],
  ["TopMetal1", 1761.48, 700.0], ["TopMetal1", 1761.48, 800.0], ["TopMetal1", 1761.48, 900.0], ["TopMetal1", 1761.48, 1000.0],
  ["TopMetal1", 1761.48, 1100.0], ["TopMetal1", 1761.48, 1200.0], ["TopMetal1", 1761.48, 1300.0], ["TopMetal1", 1761.48, 1400.0],
  ["TopMetal1", 1761.48, 1500.0], ["TopMetal1", 1811.88, 100.0], ["TopMetal1", 1811.88, 200.0], ["TopMetal1", 1811.88, 300.0],
  ["TopMetal1", 1811.88, 400.0], ["TopMetal1", 1811.88, 500.0], ["TopMetal1", 1811.88, 600.0], ["TopMetal1", 1811.88, 700.0],
  ["TopMetal1", 1811.88, 800.0], ["TopMetal1", 1811.88, 900.0], ["TopMetal1", 1811.88, 1000.0], ["TopMetal1", 1811.88, 1100.0],
  ["TopMetal1", 1811.88, 1200.0], ["TopMetal1", 1811.88, 1300.0], ["TopMetal1", 1811.88, 1400.0], ["TopMetal1", 1811.88, 1500.0],
  ["TopMetal1", 1862.28, 100.0], ["TopMetal1", 1862.28, 200.0], ["TopMetal1", 1862.28, 300.0], ["TopMetal1", 1862.28, 400.0],
  ["TopMetal1", 1862.28, 500.0], ["TopMetal1", 1862.28, 600.0], ["TopMetal1", 1862.28, 700.0], ["TopMetal1", 1862.28, 800.0],
  ["TopMetal1", 1862.28, 900.0], ["TopMetal1", 1862.28, 1000.0], ["TopMetal1", 1862.28, 1100.0], ["TopMetal1", 1862.28, 1200.0],
  ["TopMetal1", 1862.28, 1300.0], ["TopMetal1", 1862.28, 1400.0], ["TopMetal1", 1862.28, 1500.0], ["TopMetal1", 1912.68, 100.0],
  ["TopMetal1", 1912.68, 200.0], ["TopMetal1", 1912.68, 300.0], ["TopMetal1", 1912.68, 400.0], ["TopMetal1", 1912.68, 500.0],
  ["TopMetal1", 1912.68, 600.0], ["TopMetal1", 1912.68, 700.0], ["TopMetal1", 1912.68, 800.0], ["TopMetal1", 1912.68, 900.0],
  ["TopMetal1", 1912.68, 1000.0], ["TopMetal1", 1912.68, 1100.0], ["TopMetal1", 1912.68, 1200.0], ["TopMetal1", 1912.68, 1300.0],
  ["TopMetal1", 1912.68, 1400.0], ["TopMetal1", 1912.68, 1500.0],
]
sources.VSS = [
  ["TopMetal1", 22.68, 100.0], ["TopMetal1", 22.68, 200.0], ["TopMetal1", 22.68, 300.0], ["TopMetal1", 22.68, 400.0],
  ["TopMetal1", 22.68, 500.0], ["TopMetal1", 22.68, 600.0], ["TopMetal1", 22.68, 700.0], ["TopMetal1", 22.68, 800.0],
  ["TopMetal1", 22.68, 900.0], ["TopMetal1", 22.68, 1000.0], ["TopMetal1", 22.68, 1100.0], ["TopMetal1", 22.68, 1200.0],
  ["TopMetal1", 22.68, 1300.0], ["TopMetal1", 22.68, 1400.0], ["TopMetal1", 22.68, 1500.0], ["TopMetal1", 73.08, 100.0],
  ["TopMetal1", 73.08, 200.0], ["TopMetal1", 73.08, 300.0], ["TopMetal1", 73.08, 400.0], ["TopMetal1", 73.08, 500.0],
  ["TopMetal1", 73.08, 600.0], ["TopMetal1", 73.08, 700.0], ["TopMetal1", 73.08, 800.0], ["TopMetal1", 73.08, 900.0],
  ["TopMetal1", 73.08, 1000.0], ["TopMetal1", 73.08, 1100.0], ["TopMetal1", 73.08, 1200.0], ["TopMetal1", 73.08, 1300.0],
  ["TopMetal1", 73.08, 1400.0], ["TopMetal1", 73.08, 1500.0], ["TopMetal1", 123.48, 100.0], ["TopMetal1", 123.48, 200.0],
  ["TopMetal1", 123.48, 300.0], ["TopMetal1", 123.48, 400.0], ["TopMetal1", 123.48, 500.0], ["TopMetal1", 123.48, 600.0],
  ["TopMetal1", 123.48, 700.0], ["TopMetal1", 123.48, 800.0], ["TopMetal1", 123.48, 900.0], ["TopMetal1", 123.48, 1000.0],
  ["TopMetal1", 123.48, 1100.0], ["TopMetal1", 123.48, 1200.0], ["TopMetal1", 123.48, 1300.0], ["TopMetal1", 123.48, 1400.0],
  ["TopMetal1", 123.48, 1500.0], ["TopMetal1", 173.88, 100.0], ["TopMetal1", 173.88, 200.0], ["TopMetal1", 173.88, 300.0],
  ["TopMetal1", 173.88, 400.0], ["TopMetal1", 173.88, 500.0], ["TopMetal1", 173.88, 600.0], ["TopMetal1", 173.88, 700.0],
  ["TopMetal1", 173.88, 800.0], ["TopMetal1", 173.88, 900.0], ["TopMetal1", 173.88, 1000.0], ["TopMetal1", 173.88, 1100.0],
  ["TopMetal1", 173.88, 1200.0], ["TopMetal1", 173.88, 1300.0], ["TopMetal1", 173.88, 1400.0], ["TopMetal1", 173.88, 1500.0],
  ["TopMetal1", 224.28, 100.0], ["TopMetal1", 224.28, 200.0], ["TopMetal1", 224.28, 300.0], ["TopMetal1", 224.28, 400.0],
  ["TopMetal1", 224.28, 500.0], ["TopMetal1", 224.28, 600.0], ["TopMetal1", 224.28, 700.0], ["TopMetal1", 224.28, 800.0],
  ["TopMetal1", 224.28, 900.0], ["TopMetal1", 224.28, 1000.0], ["TopMetal1", 224.28, 1100.0], ["TopMetal1", 224.28, 1200.0],
  ["TopMetal1", 224.28, 1300.0], ["TopMetal1", 224.28, 1400.0], ["TopMetal1", 224.28, 1500.0], ["TopMetal1", 274.68, 100.0],
  ["TopMetal1", 274.68, 200.0], ["TopMetal1", 274.68, 300.0], ["TopMetal1", 274.68, 400.0], ["TopMetal1", 274.68, 500.0],
  ["TopMetal1", 274.68, 600.0], ["TopMetal1", 274.68, 700.0], ["TopMetal1", 274.68, 800.0], ["TopMetal1", 274.68, 900.0],
  ["TopMetal1", 274.68, 1000.0], ["TopMetal1", 274.68, 1100.0], ["TopMetal1", 274.68, 1200.0], ["TopMetal1", 274.68, 1300.0],
  ["TopMetal1", 274.68, 1400.0], ["TopMetal1", 274.68, 1500.0], ["TopMetal1", 325.08, 100.0], ["TopMetal1", 325.08, 200.0],
  ["TopMetal1", 325.08, 300.0], ["TopMetal1", 325.08, 400.0], ["TopMetal1", 325.08, 500.0], ["TopMetal1", 325.08, 600.0],
  ["TopMetal1", 325.08, 700.0], ["TopMetal1", 325.08, 800.0], ["TopMetal1", 325.08, 900.0], ["TopMetal1", 325.08, 1000.0],
  ["TopMetal1", 325.08, 1100.0], ["TopMetal1", 325.08, 1200.0], ["TopMetal1", 325.08, 1300.0], ["TopMetal1", 325.08, 1400.0],
  ["TopMetal1", 325.08, 1500.0], ["TopMetal1", 375.48, 100.0], ["TopMetal1", 375.48, 200.0], ["TopMetal1", 375.48, 300.0],
  ["TopMetal1", 375.48, 400.0], ["TopMetal1", 375.48, 500.0], ["TopMetal1", 375.48, 600.0], ["TopMetal1", 375.48, 700.0],
  ["TopMetal1", 375.48, 800.0], ["TopMetal1", 375.48, 900.0], ["TopMetal1", 375.48, 1000.0], ["TopMetal1", 375.48, 1100.0],
  ["TopMetal1", 375.48, 1200.0], ["TopMetal1", 375.48, 1300.0], ["TopMetal1", 375.48, 1400.0], ["TopMetal1", 375.48, 1500.0],
  ["TopMetal1", 425.88, 100.0], ["TopMetal1", 425.88, 200.0], ["TopMetal1", 425.88, 300.0], ["TopMetal1", 425.88, 400.0],
  ["TopMetal1", 425.88, 500.0], ["TopMetal1", 425.88, 600.0], ["TopMetal1", 425.88, 700.0], ["TopMetal1", 425.88, 800.0],
  ["TopMetal1", 425.88, 900.0], ["TopMetal1", 425.88, 1000.0], ["TopMetal1", 425.88, 1100.0], ["TopMetal1", 425.88, 1200.0],
  ["TopMetal1", 425.88, 1300.0], ["TopMetal1", 425.88, 1400.0], ["TopMetal1", 425.88, 1500.0], ["TopMetal1", 476.28, 100.0],
  ["TopMetal1", 476.28, 200.0], ["TopMetal1", 476.28, 300.0], ["TopMetal1", 476.28, 400.0], ["TopMetal1", 476.28, 500.0],
  ["TopMetal1", 476.28, 600.0], ["TopMetal1", 476.28, 700.0], ["TopMetal1", 476.28, 800.0], ["TopMetal1", 476.28, 900.0],
  ["TopMetal1", 476.28, 1000.0], ["TopMetal1", 476.28, 1100.0], ["TopMetal1", 476.28, 1200.0], ["TopMetal1", 476.28, 1300.0],
  ["TopMetal1", 476.28, 1400.0], ["TopMetal1", 476.28, 1500.0], ["TopMetal1", 526.68, 100.0], ["TopMetal1", 526.68, 200.0],
  ["TopMetal1", 526.68, 300.0], ["TopMetal1", 526.68, 400.0], ["TopMetal1", 526.68, 500.0], ["TopMetal1", 526.68, 600.0],
  ["TopMetal1", 526.68, 700.0], ["TopMetal1", 526.68, 800.0], ["TopMetal1", 526.68, 900.0], ["TopMetal1", 526.68, 1000.0],
  ["TopMetal1", 526.68, 1100.0], ["TopMetal1", 526.68, 1200.0], ["TopMetal1", 526.68, 1300.0], ["TopMetal1", 526.68, 1400.0],
  ["TopMetal1", 526.68, 1500.0], ["TopMetal1", 577.08, 100.0], ["TopMetal1", 577.08, 200.0], ["TopMetal1", 577.08, 300.0],
  ["TopMetal1", 577.08, 400.0], ["TopMetal1", 577.08, 500.0], ["TopMetal1", 577.08, 600.0], ["TopMetal1", 577.08, 700.0],
  ["TopMetal1", 577.08, 800.0], ["TopMetal1", 577.08, 900.0], ["TopMetal1", 577.08, 1000.0], ["TopMetal1", 577.08, 1100.0],
  ["TopMetal1", 577.08, 1200.0], ["TopMetal1", 577.08, 1300.0], ["TopMetal1", 577.08, 1400.0], ["TopMetal1", 577.08, 1500.0],
  ["TopMetal1", 627.48, 100.0], ["TopMetal1", 627.48, 200.0], ["TopMetal1", 627.48, 300.0], ["TopMetal1", 627.48, 400.0],
  ["TopMetal1", 627.48, 500.0], ["TopMetal1", 627.48, 600.0], ["TopMetal1", 627.48, 700.0], ["TopMetal1", 627.48, 800.0],
  ["TopMetal1", 627.48, 900.0], ["TopMetal1", 627.48, 1000.0], ["TopMetal1", 627.48, 1100.0], ["TopMetal1", 627.48, 1200.0],
  ["TopMetal1", 627.48, 1300.0], ["TopMetal1", 627.48, 1400.0], ["TopMetal1", 627.48, 1500.0], ["TopMetal1", 677.88, 100.0],
  ["TopMetal1", 677.88, 200.0], ["TopMetal1", 677.88, 300.0], ["TopMetal1", 677.88, 400.0], ["TopMetal1", 677.88, 500.0],
  ["TopMetal1", 677.88, 600.0], ["TopMetal1", 677.88, 700.0], ["TopMetal1", 677.88, 800.0], ["TopMetal1", 677.88, 900.0],
  ["TopMetal1", 677.88, 1000.0], ["TopMetal1", 677.88, 1100.0], ["TopMetal1", 677.88, 1200.0], ["TopMetal1", 677.88, 1300.0],
  ["TopMetal1", 677.88, 1400.0], ["TopMetal1", 677.88, 1500.0], ["TopMetal1", 728.28, 100.0], ["TopMetal1", 728.28, 200.0],
  ["TopMetal1", 728.28, 300.0], ["TopMetal1", 728.28, 400.0], ["TopMetal1", 728.28, 500.0], ["TopMetal1", 728.28, 600.0],
  ["TopMetal1", 728.28, 700.0], ["TopMetal1", 728.28, 800.0], ["TopMetal1", 728.28, 900.0], ["TopMetal1", 728.28, 1000.0],
  ["TopMetal1", 728.28, 1100.0], ["TopMetal1", 728.28, 1200.0], ["TopMetal1", 728.28, 1300.0], ["TopMetal1", 728.28, 1400.0],
  ["TopMetal1", 728.28, 1500.0], ["TopMetal1", 778.68, 100.0], ["TopMetal1", 778.68, 200.0], ["TopMetal1", 778.68, 300.0],
  ["TopMetal1", 778.68, 400.0], ["TopMetal1", 778.68, 500.0], ["TopMetal1", 778.68, 600.0], ["TopMetal1", 778.68, 700.0],
  ["TopMetal1", 778.68, 800.0], ["TopMetal1", 778.68, 900.0], ["TopMetal1", 778.68, 1000.0], ["TopMetal1", 778.68, 1100.0],
  ["TopMetal1", 778.68, 1200.0], ["TopMetal1", 778.68, 1300.0], ["TopMetal1", 778.68, 1400.0], ["TopMetal1", 778.68, 1500.0],
  ["TopMetal1", 829.08, 100.0], ["TopMetal1", 829.08, 200.0], ["TopMetal1", 829.08, 300.0], ["TopMetal1", 829.08, 400.0],
  ["TopMetal1", 829.08, 500.0], ["TopMetal1", 829.08, 600.0], ["TopMetal1", 829.08, 700.0], ["TopMetal1", 829.08, 800.0],
  ["TopMetal1", 829.08, 900.0], ["TopMetal1", 829.08, 1000.0], ["TopMetal1", 829.08, 1100.0], ["TopMetal1", 829.08, 1200.0],
  ["TopMetal1", 829.08, 1300.0], ["TopMetal1", 829.08, 1400.0], ["TopMetal1", 829.08, 1500.0], ["TopMetal1", 879.48, 100.0],
  ["TopMetal1", 879.48, 200.0], ["TopMetal1", 879.48, 300.0], ["TopMetal1", 879.48, 400.0], ["TopMetal1", 879.48, 500.0],
  ["TopMetal1", 879.48, 600.0], ["TopMetal1", 879.48, 700.0], ["TopMetal1", 879.48, 800.0], ["TopMetal1", 879.48, 900.0],
  ["TopMetal1", 879.48, 1000.0], ["TopMetal1", 879.48, 1100.0], ["TopMetal1", 879.48, 1200.0], ["TopMetal1", 879.48, 1300.0],
  ["TopMetal1", 879.48, 1400.0], ["TopMetal1", 879.48, 1500.0], ["TopMetal1", 929.88, 100.0], ["TopMetal1", 929.88, 200.0],
  ["TopMetal1", 929.88, 300.0], ["TopMetal1", 929.88, 400.0], ["TopMetal1", 929.88, 500.0], ["TopMetal1", 929.88, 600.0],
  ["TopMetal1", 929.88, 700.0], ["TopMetal1", 929.88, 800.0], ["TopMetal1", 929.88, 900.0], ["TopMetal1", 929.88, 1000.0],
  ["TopMetal1", 929.88, 1100.0], ["TopMetal1", 929.88, 1200.0], ["TopMetal1", 929.88, 1300.0], ["TopMetal1", 929.88, 1400.0],
  ["TopMetal1", 929.88, 1500.0], ["TopMetal1", 980.28, 100.0], ["TopMetal1", 980.28, 200.0], ["TopMetal1", 980.28, 300.0],
  ["TopMetal1", 980.28, 400.0], ["TopMetal1", 980.28, 500.0], ["TopMetal1", 980.28, 600.0], ["TopMetal1", 980.28, 700.0],
  ["TopMetal1", 980.28, 800.0], ["TopMetal1", 980.28, 900.0], ["TopMetal1", 980.28, 1000.0], ["TopMetal1", 980.28, 1100.0],
  ["TopMetal1", 980.28, 1200.0], ["TopMetal1", 980.28, 1300.0], ["TopMetal1", 980.28, 1400.0], ["TopMetal1", 980.28, 1500.0],
  ["TopMetal1", 1030.68, 100.0], ["TopMetal1", 1030.68, 200.0], ["TopMetal1", 1030.68, 300.0], ["TopMetal1", 1030.68, 400.0],
  ["TopMetal1", 1030.68, 500.0], ["TopMetal1", 1030.68, 600.0], ["TopMetal1", 1030.68, 700.0], ["TopMetal1", 1030.68, 800.0],
  ["TopMetal1", 1030.68, 900.0], ["TopMetal1", 1030.68, 1000.0], ["TopMetal1", 1030.68, 1100.0], ["TopMetal1", 1030.68, 1200.0],
  ["TopMetal1", 1030.68, 1300.0], ["TopMetal1", 1030.68, 1400.0], ["TopMetal1", 1030.68, 1500.0], ["TopMetal1", 1081.08, 100.0],
  ["TopMetal1", 1081.08, 200.0], ["TopMetal1", 1081.08, 300.0], ["TopMetal1", 1081.08, 400.0], ["TopMetal1", 1081.08, 500.0],
  ["TopMetal1", 1081.08, 600.0], ["TopMetal1", 1081.08, 700.0], ["TopMetal1", 1081.08, 800.0], ["TopMetal1", 1081.08, 900.0],
  ["TopMetal1", 1081.08, 1000.0], ["TopMetal1", 1081.08, 1100.0], ["TopMetal1", 1081.08, 1200.0], ["TopMetal1", 1081.08, 1300.0],
  ["TopMetal1", 1081.08, 1400.0], ["TopMetal1", 1081.08, 1500.0], ["TopMetal1", 1131.48, 100.0], ["TopMetal1", 1131.48, 200.0],
  ["TopMetal1", 1131.48, 300.0], ["TopMetal1", 1131.48, 400.0], ["TopMetal1", 1131.48, 500.0], ["TopMetal1", 1131.48, 600.0],
  ["TopMetal1", 1131.48, 700.0], ["TopMetal1", 1131.48, 800.0], ["TopMetal1", 1131.48, 900.0], ["TopMetal1", 1131.48, 1000.0],
  ["TopMetal1", 1131.48, 1100.0], ["TopMetal1", 1131.48, 1200.0], ["TopMetal1", 1131.48, 1300.0], ["TopMetal1", 1131.48, 1400.0],
  ["TopMetal1", 1131.48, 1500.0], ["TopMetal1", 1181.88, 100.0], ["TopMetal1", 1181.88, 200.0], ["TopMetal1", 1181.88, 300.0],
  ["TopMetal1", 1181.88, 400.0], ["TopMetal1", 1181.88, 500.0], ["TopMetal1", 1181.88, 600.0], ["TopMetal1", 1181.88, 700.0],
  ["TopMetal1", 1181.88, 800.0], ["TopMetal1", 1181.88, 900.0], ["TopMetal1", 1181.88, 1000.0], ["TopMetal1", 1181.88, 1100.0],
  ["TopMetal1", 1181.88, 1200.0], ["TopMetal1", 1181.88, 1300.0], ["TopMetal1", 1181.88, 1400.0], ["TopMetal1", 1181.88, 1500.0],
  ["TopMetal1", 1232.28, 100.0], ["TopMetal1", 1232.28, 200.0], ["TopMetal1", 1232.28, 300.0], ["TopMetal1", 1232.28, 400.0],
  ["TopMetal1", 1232.28, 500.0], ["TopMetal1", 1232.28, 600.0], ["TopMetal1", 1232.28, 700.0], ["TopMetal1", 1232.28, 800.0],
  ["TopMetal1", 1232.28, 900.0], ["TopMetal1", 1232.28, 1000.0], ["TopMetal1", 1232.28, 1100.0], ["TopMetal1", 1232.28, 1200.0],
  ["TopMetal1", 1232.28, 1300.0], ["TopMetal1", 1232.28, 1400.0], ["TopMetal1", 1232.28, 1500.0], ["TopMetal1", 1282.68, 100.0],
  ["TopMetal1", 1282.68, 200.0], ["TopMetal1", 1282.68, 300.0], ["TopMetal1", 1282.68, 400.0], ["TopMetal1", 1282.68, 500.0],
  ["TopMetal1", 1282.68, 600.0], ["TopMetal1", 1282.68, 700.0], ["TopMetal1", 1282.68, 800.0], ["TopMetal1", 1282.68, 900.0],
  ["TopMetal1", 1282.68, 1000.0], ["TopMetal1", 1282.68, 1100.0], ["TopMetal1", 1282.68, 1200.0], ["TopMetal1", 1282.68, 1300.0],
  ["TopMetal1", 1282.68, 1400.0], ["TopMetal1", 1282.68, 1500.0], ["TopMetal1", 1333.08, 100.0], ["TopMetal1", 1333.08, 200.0],
  ["TopMetal1", 1333.08, 300.0], ["TopMetal1", 1333.08, 400.0], ["TopMetal1", 1333.08, 500.0], ["TopMetal1", 1333.08, 600.0],
  ["TopMetal1", 1333.08, 700.0], ["TopMetal1", 1333.08, 800.0], ["TopMetal1", 1333.08, 900.0], ["TopMetal1", 1333.08, 1000.0],
  ["TopMetal1", 1333.08, 1100.0], ["TopMetal1", 1333.08, 1200.0], ["TopMetal1", 1333.08, 1300.0], ["TopMetal1", 1333.08, 1400.0],
  ["TopMetal1", 1333.08, 1500.0], ["TopMetal1", 1383.48, 100.0], ["TopMetal1", 1383.48, 200.0], ["TopMetal1", 1383.48, 300.0],
  ["TopMetal1", 1383.48, 400.0], ["TopMetal1", 1383.48, 500.0], ["TopMetal1", 1383.48, 600.0], ["TopMetal1", 1383.48, 700.0],
  ["TopMetal1", 1383.48, 800.0], ["TopMetal1", 1383.48, 900.0], ["TopMetal1", 1383.48, 1000.0], ["TopMetal1", 1383.48, 1100.0],
  ["TopMetal1", 1383.48, 1200.0], ["TopMetal1", 1383.48, 1300.0], ["TopMetal1", 1383.48, 1400.0], ["TopMetal1", 1383.48, 1500.0],
  ["TopMetal1", 1433.88, 100.0], ["TopMetal1", 1433.88, 200.0], ["TopMetal1", 1433.88, 300.0], ["TopMetal1", 1433.88, 400.0],
  ["TopMetal1", 1433.88, 500.0], ["TopMetal1", 1433.88, 600.0], ["TopMetal1", 1433.88, 700.0], ["TopMetal1", 1433.88, 800.0],
  ["TopMetal1", 1433.88, 900.0], ["TopMetal1", 1433.88, 1000.0], ["TopMetal1", 1433.88, 1100.0], ["TopMetal1", 1433.88, 1200.0],
  ["TopMetal1", 1433.88, 1300.0], ["TopMetal1", 1433.88, 1400.0], ["TopMetal1", 1433.88, 1500.0], ["TopMetal1", 1484.28, 100.0],
  ["TopMetal1", 1484.28, 200.0], ["TopMetal1", 1484.28, 300.0], ["TopMetal1", 1484.28, 400.0], ["TopMetal1", 1484.28, 500.0],
  ["TopMetal1", 1484.28, 600.0], ["TopMetal1", 1484.28, 700.0], ["TopMetal1", 1484.28, 800.0], ["TopMetal1", 1484.28, 900.0],
  ["TopMetal1", 1484.28, 1000.0], ["TopMetal1", 1484.28, 1100.0], ["TopMetal1", 1484.28, 1200.0], ["TopMetal1", 1484.28, 1300.0],
  ["TopMetal1", 1484.28, 1400.0], ["TopMetal1", 1484.28, 1500.0], ["TopMetal1", 1534.68, 100.0], ["TopMetal1", 1534.68, 200.0],
  ["TopMetal1", 1534.68, 300.0], ["TopMetal1", 1534.68, 400.0], ["TopMetal1", 1534.68, 500.0], ["TopMetal1", 1534.68, 600.0],
  ["TopMetal1", 1534.68, 700.0], ["TopMetal1", 1534.68, 800.0], ["TopMetal1", 1534.68, 900.0], ["TopMetal1", 1534.68, 1000.0],
  ["TopMetal1", 1534.68, 1100.0], ["TopMetal1", 1534.68, 1200.0], ["TopMetal1", 1534.68, 1300.0], ["TopMetal1", 1534.68, 1400.0],
  ["TopMetal1", 1534.68, 1500.0], ["TopMetal1", 1585.08, 100.0], ["TopMetal1", 1585.08, 200.0], ["TopMetal1", 1585.08, 300.0],
  ["TopMetal1", 1585.08, 400.0], ["TopMetal1", 1585.08, 500.0], ["TopMetal1", 1585.08, 600.0], ["TopMetal1", 1585.08, 700.0],
  ["TopMetal1", 1585.08, 800.0], ["TopMetal1", 1585.08, 900.0], ["TopMetal1", 1585.08, 1000.0], ["TopMetal1", 1585.08, 1100.0],
  ["TopMetal1", 1585.08, 1200.0], ["TopMetal1", 1585.08, 1300.0], ["TopMetal1", 1585.08, 1400.0], ["TopMetal1", 1585.08, 1500.0],
  ["TopMetal1", 1635.48, 100.0], ["TopMetal1", 1635.48, 200.0], ["TopMetal1", 1635.48, 300.0], ["TopMetal1", 1635.48, 400.0],
  ["TopMetal1", 1635.48, 500.0], ["TopMetal1", 1635.48, 600.0], ["TopMetal1", 1635.48, 700.0], ["TopMetal1", 1635.48, 800.0],
  ["TopMetal1", 1635.48, 900.0], ["TopMetal1", 1635.48, 1000.0], ["TopMetal1", 1635.48, 1100.0], ["TopMetal1", 1635.48, 1200.0],
  ["TopMetal1", 1635.48, 1300.0], ["TopMetal1", 1635.48, 1400.0], ["TopMetal1", 1635.48, 1500.0], ["TopMetal1", 1685.88, 100.0],
  ["TopMetal1", 1685.88, 200.0], ["TopMetal1", 1685.88, 300.0], ["TopMetal1", 1685.88, 400.0], ["TopMetal1", 1685.88, 500.0],
  ["TopMetal1", 1685.88, 600.0], ["TopMetal1", 1685.88, 700.0], ["TopMetal1", 1685.88, 800.0], ["TopMetal1", 1685.88, 900.0],
  ["TopMetal1", 1685.88, 1000.0], ["TopMetal1", 1685.88, 1100.0], ["TopMetal1", 1685.88, 1200.0], ["TopMetal1", 1685.88, 1300.0],
  ["TopMetal1", 1685.88, 1400.0], ["TopMetal1", 1685.88, 1500.0], ["TopMetal1", 1736.28, 100.0], ["TopMetal1", 1736.28, 200.0],
  ["TopMetal1", 1736.28, 300.0], ["TopMetal1", 1736.28, 400.0], ["TopMetal1", 1736.28, 500.0], ["TopMetal1", 1736.28, 600.0],
  ["TopMetal1", 1736.28, 700.0], ["TopMetal1", 1736.28, 800.0], ["TopMetal1", 1736.28, 900.0], ["TopMetal1", 1736.28, 1000.0],
  ["TopMetal1", 1736.28, 1100.0], ["TopMetal1", 1736.28, 1200.0], ["TopMetal1", 1736.28, 1300.0], ["TopMetal1", 1736.28, 1400.0],
  ["TopMetal1", 1736.28, 1500.0], ["TopMetal1", 1786.68, 100.0], ["TopMetal1", 1786.68, 200.0], ["TopMetal1", 1786.68, 300.0],
  ["TopMetal1", 1786.68, 400.0], ["TopMetal1", 1786.68, 500.0], ["TopMetal1", 1786.68, 600.0], ["TopMetal1", 1786.68, 700.0],
  ["TopMetal1", 1786.68, 800.0], ["TopMetal1", 1786.68, 900.0], ["TopMetal1", 1786.68, 1000.0], ["TopMetal1", 1786.68, 1100.0],
  ["TopMetal1", 1786.68, 1200.0], ["TopMetal1", 1786.68, 1300.0], ["TopMetal1", 1786.68, 1400.0], ["TopMetal1", 1786.68, 1500.0],
  ["TopMetal1", 1837.08, 100.0], ["TopMetal1", 1837.08, 200.0], ["TopMetal1", 1837.08, 300.0], ["TopMetal1", 1837.08, 400.0],
  ["TopMetal1", 1837.08, 500.0], ["TopMetal1", 1837.08, 600.0], ["TopMetal1", 1837.08, 700.0], ["TopMetal1", 1837.08, 800.0],
  ["TopMetal1", 1837.08, 900.0], ["TopMetal1", 1837.08, 1000.0], ["TopMetal1", 1837.08, 1100.0], ["TopMetal1", 1837.08, 1200.0],
  ["TopMetal1", 1837.08, 1300.0], ["TopMetal1", 1837.08, 1400.0], ["TopMetal1", 1837.08, 1500.0], ["TopMetal1", 1887.48, 100.0],
  ["TopMetal1", 1887.48, 200.0], ["TopMetal1", 1887.48, 300.0], ["TopMetal1", 1887.48, 400.0], ["TopMetal1", 1887.48, 500.0],
  ["TopMetal1", 1887.48, 600.0], ["TopMetal1", 1887.48, 700.0], ["TopMetal1", 1887.48, 800.0], ["TopMetal1", 1887.48, 900.0],
  ["TopMetal1", 1887.48, 1000.0], ["TopMetal1", 1887.48, 1100.0], ["TopMetal1", 1887.48, 1200.0], ["TopMetal1", 1887.48, 1300.0],
  ["TopMetal1", 1887.48, 1400.0], ["TopMetal1", 1887.48, 1500.0], ["TopMetal1", 1937.88, 100.0], ["TopMetal1", 1937.88, 200.0],
  ["TopMetal1", 1937.88, 300.0], ["TopMetal1", 1937.88, 400.0], ["TopMetal1", 1937.88, 500.0], ["TopMetal1", 1937.88, 600.0],
  ["TopMetal1", 1937.88, 700.0], ["TopMetal1", 1937.88, 800.0], ["TopMetal1", 1937.88, 900.0], ["TopMetal1", 1937.88, 1000.0],
  ["TopMetal1", 1937.88, 1100.0], ["TopMetal1", 1937.88, 1200.0], ["TopMetal1", 1937.88, 1300.0], ["TopMetal1", 1937.88, 1400.0],
  ["TopMetal1", 1937.88, 1500.0],
]

# The extra rules are left out for this die size, as at a release
[decks]
extra_rules = false
