// Memory fault tables that the memory models read, empty for the scan and four-state simulations
package acl_tb_pkg;

  localparam int MEMORY_FAULTS = 40;
  int    memory_fault_count = 0;
  string memory_fault_instance [MEMORY_FAULTS];
  int    memory_fault_address [MEMORY_FAULTS];
  int    memory_fault_bit [MEMORY_FAULTS];
  bit    memory_fault_value [MEMORY_FAULTS];

  function automatic bit memory_fault_applies(input int index, input string here, input int address);
    return 0;
  endfunction

endpackage
