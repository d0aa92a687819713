`timescale 1ns / 1ps
// Stuck read-data bit that the bench places in the SRAM macro models
package sram_fault_pkg;

  bit    enabled = 1'b0;
  int    port_a_bit = -1;
  int    port_b_bit = -1;
  bit    stuck_value = 1'b0;
  string instances[$];

  // Each change moves the serial number, and a model matches its instance path against
  // instances again only when the number has moved, so that reads stay cheap.
  int unsigned serial = 0;

  // one bit on each port, in every macro or in those named by instance path ending
  function automatic void stick(int a_bit, int b_bit, bit value);
    enabled = 1'b1;
    port_a_bit = a_bit;
    port_b_bit = b_bit;
    stuck_value = value;
    instances.delete();
    serial++;
  endfunction

  function automatic void restrict_to(string name);
    instances.push_back(name);
    serial++;
  endfunction

  function automatic void clear();
    enabled = 1'b0;
    port_a_bit = -1;
    port_b_bit = -1;
    instances.delete();
    serial++;
  endfunction

endpackage
