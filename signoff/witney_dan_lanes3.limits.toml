# Witney-DAN three-lane derivative (12 channels, six SRAMs) sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# three lanes of the four-lane engine's 35,051 cells come to about 27,000, and synthesis settings alone move the count by half
cells = 54000

# ss 1.60 V 100 C for setup, ff for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 12.5

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 20 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.2]

# ADC interface is adjacent
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 4.4]

# DAC retiming is next door
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# serializer across the die
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

# register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[limits]
ir_drop_pct = 2

# signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static drop at the slow corner, each table at 5 mW and each frame buffer at 1 mW
[power]
mode = "func"
corner = "ss_100C_1v60"
# power with the engine running: 90 to 200 us of the workload, inside the bench's
# measuring window of 9,600 clk_core cycles (120 us, ending about 203.2 us in), so that the
# table and channel set-up over the register port, with the engine stopped, is not averaged in
from_ns = 90000
to_ns = 200000
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 1.0

# ADC pin to DAC pin, from the bench line 'FIGURE latency_cycles N'
[[goal]]
figure = "bench_latency_cycles"
max = 13

# one sample every fourth cycle, from the workload's 'FIGURE cycles N' and 'FIGURE dac_words N'
[[goal]]
figure = "cycles_per_sample"
value = "bench_cycles / bench_dac_words"
max = 4.0

# outline by the same rule with six macros: 2,407.2 x 1,604.8 um, 59 strap units, nearest 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3.855e6
max = 3.871e6

# the four-lane grade's 89.0 mW scaled with the lane count, at the slow corner, with the engine running (the window above)
[[goal]]
figure = "power_mw"
max = 67.0
