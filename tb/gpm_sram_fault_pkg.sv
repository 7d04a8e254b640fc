package gpm_sram_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // set where declared, because gate simulation starts every other variable at random
  bit fault_enable = 1'b0;
  int fault_sram = 0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // one more stuck bit in each SRAM, for runs with faults in several SRAMs at once
  bit [11:0] stuck_enable = '0;
  bit [11:0] stuck_value = '0;
  int stuck_address [12] = '{default: 0};
  int stuck_bit [12] = '{default: 0};

  // reads at the macro pins, kept while read_trace is set
  typedef struct {
    realtime edge_ns;
    int sram;
    int address;
  } read_t;

  bit read_trace = 1'b0;
  read_t reads [$];

  // The time is taken here, in the package's own unit, so that it does not depend on the
  // timescale that the SRAM model is compiled under.
  function automatic void note_read(input int sram, input int address);
    read_t entry;
    if (read_trace) begin
      entry.edge_ns = $realtime;
      entry.sram = sram;
      entry.address = address;
      reads.push_back(entry);
    end
  endfunction

endpackage
