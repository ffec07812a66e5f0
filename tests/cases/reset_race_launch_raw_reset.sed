# acl_apb with the raw core reset in the launch, so a fall near the access edge reaches its flops apart
s/^  assign launch = write_enable & (register_index == REG_CMD);$/  assign launch = write_enable \& (register_index == REG_CMD) \& rst_core_in_apb_n;/
