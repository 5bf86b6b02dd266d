include = "signoff/witney_dan_eco_100.limits.toml"
design = "eco/design_100.json"

[files]
# the resynthesized patched RTL, so that equivalence proves the ECO netlist against the changed RTL
synth = "build/eco100/synth/synth.v"
def = "build/eco100/12_eco.def"
gds = "build/eco100/witney_dan.gds"

# The ECO against the base's routed layout, copied by the ECO flow from its start. The
# revision is a metal-only change: every cell of the change is a spare of the base, so the
# base's cells stand in the same places, fill too (base_layers), and the masks below met1
# are the base's. The ECO routes only the nets that it creates or whose pins it changes,
# on met1 to met4, and holds every other net's wiring, so met5 and via4 stay as the base
# has them. The supply wiring on met1 to met4 and the clock nets' wiring are compared by
# the project's own check (make eco-held-wiring).
[frozen]
start = "build/eco100/11_start.def"
keep = ["clock_tree", "placement", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]

# The SRAMs have a typical view only, which every corner takes as it is
[[corner]]
name = "ss_100C_1v60"
extra_lib = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]

[[corner]]
name = "tt_025C_1v80"
extra_lib = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]

[[corner]]
name = "ff_n40C_1v95"
extra_lib = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]

# Run-time copies of the SRAM views with a gate area on every input, so that the
# antenna rule sees the macro pins (made by the route stage)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow100/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow100/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/witney_dan_100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/witney_dan_100_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# Scan ports: chain 7 runs on clk_cfg and takes the register port's budget, chains 0 to 6 the frame stream's
[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

# While shifting, the functional ports keep the budgets of the functional mode
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.macro_pin]]
name = ["*u_ram/addr0*", "*u_ram/addr1*", "*u_ram/wmask0*"]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no cell of the kit drives; the SDC holds every pin to 1.0 ns"

# Register port crossing: request level into clk_core, acknowledge level back into clk_cfg
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_front.req_level"]
reason = "four-phase request level, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.ack_level"]
reason = "four-phase acknowledge level, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_front.hold_write", "u_cfg_front.hold_addr", "u_cfg_front.hold_wdata"]
reason = "held from the request until the acknowledge returns, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.rdata_hold"]
reason = "held from the acknowledge until the next request, and read only after the synchronized acknowledge"

# Resets, asserted at once and released through a synchronizer on their own clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous assertion, release through witney_dan_reset_sync"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test_mode the reset pins drive the flops directly and stay inactive while shifting"

# The ECO's own bound on disturbance: cells added or moved against the base layout
[[goal]]
figure = "eco_disturbance"
value = "cells_added + cells_moved"
max = 250
