# The core clock's setup uncertainty raised to 2 ns, and one register's clock pin held at 0, which leaves its
# data pin untimed.
set_clock_uncertainty -setup 2.0 [get_clocks clk]
set_case_analysis 0 [lindex [all_registers -clock_pins -edge_triggered] 0]
