# Bad constraints for the flat timing check: clk alone, with no port delays, so check_setup
# must report unconstrained ports and endpoints.
create_clock -name clk -period 888.8 [get_ports clk]
