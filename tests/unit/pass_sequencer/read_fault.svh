  // a parity error on the read that comes after skip others in [low, high)
  bit          read_fault_armed = 1'b0;
  logic [21:0] read_fault_low;
  logic [21:0] read_fault_high;
  int          read_fault_skip;
  int          read_fault_hits = 0;
  logic [21:0] read_fault_address;

  task automatic arm_read_fault(input logic [21:0] low, input logic [21:0] high, input int skip);
    read_fault_low   = low;
    read_fault_high  = high;
    read_fault_skip  = skip;
    read_fault_hits  = 0;
    read_fault_armed = 1'b1;
  endtask

  // counts a read and tells whether the armed fault falls on it
  function automatic bit read_fault_due(input logic [21:0] address);
    if (!read_fault_armed || address < read_fault_low || address >= read_fault_high)
      return 1'b0;
    if (read_fault_skip != 0) begin
      read_fault_skip--;
      return 1'b0;
    end
    read_fault_armed = 1'b0;
    read_fault_hits++;
    read_fault_address = address;
    return 1'b1;
  endfunction
