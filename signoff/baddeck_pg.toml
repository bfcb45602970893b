# Baddeck-PG sign-off configuration; the specification's limits are in the locked file
include = "signoff/baddeck_pg.limits.toml"
design = "design.json"
patience = 4

# The layout under judgement, final by default; -D stage=placed and the like
# judge an earlier database of the same flow while it runs.
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/baddeck_pg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baddeck_pg_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The pad ring's timing views, at the kit's three corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Output pads
# Every output drives the board's 10 pF, which is above the pads' own Liberty
# limits (0.6 to 2.6 pF) but inside their timing tables.
[[timing.macro_pin]]
name = ["u_pad_tx0_data_*/pad", "u_pad_tx0_strobe/pad", "u_pad_tx0_clk/pad",
        "u_pad_tx1_data_*/pad", "u_pad_tx1_strobe/pad", "u_pad_tx1_clk/pad",
        "u_pad_host_out_data_*/pad", "u_pad_host_out_valid/pad", "u_pad_host_in_ready/pad"]
reason = "the board loads every output pin with 10 pF, above the pad's Liberty limit and inside its tables"

# Scan
# The chains are stitched after placement, onto the scan_en pin and the host
# pins under test_mode. Functional comparison holds both test pins low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement, and reach host_out_data only in test_mode"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.source_gray", "u_core.*.source_count"]
reason = "Gray-coded FIFO pointers and event counts, each read through a two-flop synchronizer (the count's top bit is merged with the Gray code's)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.read_up"]
reason = "a FIFO's read side out of reset, a level flag into the write side's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.rx_run", "u_core.u_clock_reset.tx_run"]
modes = ["func"]
reason = "the chip reset pin and the lane run flags, each released in its domain through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.g_entry[*].entry"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "other"
from = ["host_in_data"]
reason = "host_in_data[k] is also scan input k, and reaches the first register of a chain in another clock only at its scan data pin, which is read while scan_en is high"
