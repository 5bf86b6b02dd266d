# Witney-DAN sign-off limits for the 100 MHz speed grade: the specification's limits with clk_core at
# 100 MHz (25 MSPS), in the same outline with the same ports and pin order

kind = "block"
kit = "sky130hd"

# planned size is about 35,000 cells, and synthesis settings alone move the count by half
cells = 70000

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
# crossings and reset release bounded by one clk_core period
max_delay_ns = 10.0

# functional mode: clk_core at 100 MHz with the specification's absolute uncertainty; clk_cfg unchanged
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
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

# the external delays stay in ns: the neighbours' clock-to-output and wires do not scale with the clock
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

# static drop at the slow corner, the specification's 5 mW per table and 1 mW per frame buffer at 80 MHz
# scaled with the clock to 100 MHz
[power]
mode = "func"
corner = "ss_100C_1v60"
# power with the engine running: 85 to 170 us of the workload, inside the bench's
# measuring window of 9,600 clk_core cycles (96 us at this clock, ending about 174.7 us in), so that the
# table and channel set-up over the register port, with the engine stopped, is not averaged in
from_ns = 85000
to_ns = 170000
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.25
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 1.25

# ADC pin to DAC pin, from the bench line 'FIGURE latency_cycles N': the same 13 cycles, 130 ns at this clock
[[goal]]
figure = "bench_latency_cycles"
max = 13

# one sample every fourth cycle, from the workload's 'FIGURE cycles N' and 'FIGURE dac_words N'
[[goal]]
figure = "cycles_per_sample"
value = "bench_cycles / bench_dac_words"
max = 4.0

# the base's outline, so that the speed grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
min = 4.97e6
max = 4.99e6

# the 80 MHz grade's 89.0 mW at the slow corner, scaled with the clock, with the engine running (the window above)
[[goal]]
figure = "power_mw"
max = 111.0
