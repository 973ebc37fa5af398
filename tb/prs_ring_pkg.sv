`timescale 1ns/1ps

package prs_ring_pkg;

  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_STATUS = 'h02;
  localparam int ADDRESS_FENCE_DROPS = 'h03;
  localparam int ADDRESS_PARITY = 'h04;
  localparam int ADDRESS_POISON = 'h05;
  localparam int ADDRESS_RETRIES = 'h06;
  localparam int ADDRESS_MASK_SHADOW = 'h10;
  localparam int ADDRESS_MASK_COMMITTED = 'h18;
  localparam bit [31:0] ID_VALUE = 32'h50525301;

  typedef struct packed {
    bit response;
    bit [4:0] hops;
    bit write;
    bit [6:0] address;
    bit [31:0] data;
  } packet_t;

  function automatic bit [31:0] default_mask(int domain);
    return 32'hf << (4 * domain);
  endfunction

  // the registers of the ring node, as software sees them
  class ring_registers;
    bit [31:0] shadow[8];
    bit [31:0] committed[8];
    bit [2:0] inject_bank;
    bit commit_pending;
    bit inject_pending;

    function new();
      clear();
    endfunction

    function void clear();
      for (int d = 0; d < 8; d++) begin
        shadow[d] = default_mask(d);
        committed[d] = default_mask(d);
      end
      inject_bank = 0;
      commit_pending = 0;
      inject_pending = 0;
    endfunction

    function void write(bit [6:0] address, bit [31:0] data);
      if (address >= ADDRESS_MASK_SHADOW && address < ADDRESS_MASK_SHADOW + 8)
        shadow[address - ADDRESS_MASK_SHADOW] = data;
      if (address == ADDRESS_CONTROL) begin
        inject_bank = data[6:4];
        if (data[0]) begin
          for (int d = 0; d < 8; d++)
            committed[d] = shadow[d];
          commit_pending = 1;
        end
        if (data[1])
          inject_pending = 1;
      end
    endfunction

    // value and the bits of it that are known exactly; status registers are the test's
    function void expected(bit [6:0] address, output bit [31:0] value, output bit [31:0] known);
      value = 0;
      known = 32'hffffffff;
      if (address == ADDRESS_ID)
        value = ID_VALUE;
      else if (address == ADDRESS_CONTROL) begin
        value[6:4] = inject_bank;
        known = 32'h00000070;
        known[0] = !commit_pending;
        known[1] = !inject_pending;
      end else if (address >= ADDRESS_STATUS && address <= ADDRESS_RETRIES)
        known = 0;
      else if (address >= ADDRESS_MASK_SHADOW && address < ADDRESS_MASK_SHADOW + 8)
        value = shadow[address - ADDRESS_MASK_SHADOW];
      else if (address >= ADDRESS_MASK_COMMITTED && address < ADDRESS_MASK_COMMITTED + 8)
        value = committed[address - ADDRESS_MASK_COMMITTED];
    endfunction
  endclass

endpackage
