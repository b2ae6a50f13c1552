// Stuck bit for the read data of one named macro model
package sram_fault;
  string instance_pattern = "";
  int bit_index = -1;
  bit stuck_value = 0;
endpackage
