# Budgets of the critical-first patch in the routed event queue (ps)

# Times are those of the routed base at the slow corner, counted from the flops' clock
# pins, so the clock network delay drops out on both sides.
create_clock -name clk -period 1176
set_clock_uncertainty -setup 35 [get_clocks clk]

# Flop outputs, and the late nets of the base
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -pin QN [all_inputs]
set_input_delay 130 -clock clk [all_inputs]
set_input_delay 450 -clock clk [get_ports {base_winner[*] base_winner_n[*]}]
set_input_delay 500 -clock clk [get_ports rst_n]
set_input_delay 730 -clock clk [get_ports take]
set_input_delay 920 -clock clk [get_ports {base_pointer_d[*]}]

# Bank FIFO state from base nets, pushes, the pushed critical bit and the base's FIFO
# pointer updates
set_input_delay 200 -clock clk [get_ports {ready[*] ready_n[*]}]
set_input_delay 600 -clock clk [get_ports {push[*]}]
set_input_delay 800 -clock clk [get_ports {push_critical[*]}]
set_input_delay 930 -clock clk [get_ports {base_read_pointer_d[*] base_write_pointer_d[*]}]

# The base winner nets meet ev_data with 155 ps to spare at worst. The new winner may come
# 110 ps later than they do, which leaves some of that for the wires across the queue.
set_output_delay 580 -clock clk [get_ports {winner[*] winner_n[*]}]
set_load 8 [get_ports {winner[*] winner_n[*]}]
set_output_delay 70 -clock clk [get_ports {pointer_d[*] critical_pointer_d[*] read_pointer_d[*] write_pointer_d[*]}]
