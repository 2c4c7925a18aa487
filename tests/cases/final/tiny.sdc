# Constraints of the tiny bad design, each fault named in a comment

# two clocks meet at the gate, which feeds the gated register
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk_slow -period 2000 [get_ports c]

# a generated clock in the inverter ring, which clk does not reach
create_generated_clock -name lost -source [get_ports clk] -divide_by 2 [get_pins ring_a/Y]

# b without an input delay, z without an output delay, d no clock
set_input_delay 100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports {y w}]

# b bounded by a path delay alone, like the scan and reset ports, so that
# loose/D is unconstrained to check_setup but has a required time
set_max_delay 500 -ignore_clock_latency -from [get_ports b]
set_false_path -hold -from [get_ports b]

# a port that is not there
set_input_delay 100 -clock clk [get_ports absent]
