// Faults for the read data of one named macro model: a stuck bit, or a short
// between bit short_index and bit short_other (the bit above it when
// short_other is -1), which both read as their AND
package sram_fault;
  string instance_pattern = "";
  int bit_index = -1;
  bit stuck_value = 0;
  int short_index = -1;
  int short_other = -1;
endpackage
