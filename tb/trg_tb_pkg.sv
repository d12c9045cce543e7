// Register map and reference functions of the Liardel-TRG testbench
`timescale 1ns/1ps

package trg_tb_pkg;

  // APB-domain registers
  localparam logic [13:0] ADDR_ID            = 14'h0000;
  localparam logic [13:0] ADDR_CLK_SELECT    = 14'h0004;
  localparam logic [13:0] ADDR_CLK_STATUS    = 14'h0008;
  localparam logic [13:0] ADDR_BRIDGE_STATUS = 14'h000C;

  // core registers
  localparam logic [13:0] ADDR_TRIG_CTRL      = 14'h0100;
  localparam logic [13:0] ADDR_TRIG_WINDOW    = 14'h0104;
  localparam logic [13:0] ADDR_TRIG_THRESHOLD = 14'h0108;
  localparam logic [13:0] ADDR_TRIG_HOLDOFF   = 14'h010C;
  localparam logic [13:0] ADDR_TRIG_COUNT     = 14'h0110;
  localparam logic [13:0] ADDR_TRIG_DROPPED   = 14'h0114;
  localparam logic [13:0] ADDR_DELAY          = 14'h0140;
  localparam logic [13:0] ADDR_SERVO_CTRL     = 14'h0200;
  localparam logic [13:0] ADDR_SERVO_TARGET   = 14'h0204;
  localparam logic [13:0] ADDR_SERVO_BAND     = 14'h0208;
  localparam logic [13:0] ADDR_SERVO_LIMITS   = 14'h020C;
  localparam logic [13:0] ADDR_SERVO_STATUS   = 14'h0210;
  localparam logic [13:0] ADDR_DAC_CODE       = 14'h0300;

  localparam logic [31:0] ID_VALUE = 32'h54524701;

  // CLK_STATUS bits
  localparam int STATUS_ACTIVE   = 0;
  localparam int STATUS_SWITCH   = 1;
  localparam int STATUS_BP_RUNS  = 2;
  localparam int STATUS_LOC_RUNS = 3;
  localparam int STATUS_REFUSED  = 4;
  localparam int STATUS_IN_RESET = 5;
  localparam int STATUS_CLEARED  = 6;

  function automatic logic [13:0] bank_status_address(int bank);
    return 14'(16'h0400 + 16'h10 * bank);
  endfunction

  function automatic logic [13:0] bank_lost_address(int bank);
    return 14'(16'h0404 + 16'h10 * bank);
  endfunction

  function automatic logic [13:0] bank_skipped_address(int bank);
    return 14'(16'h0408 + 16'h10 * bank);
  endfunction

  function automatic logic [13:0] bank_clear_address(int bank);
    return 14'(16'h040C + 16'h10 * bank);
  endfunction

  function automatic logic [13:0] hist_address(int bank, int word);
    return 14'(16'h2000 + 16'h400 * bank + 4 * word);
  endfunction

  // Rising edges of a word, bin 0 first, carry is bin 7 of the previous word
  function automatic logic [7:0] hit_flags(logic [7:0] word, logic carry);
    logic [7:0] preceding;
    preceding = {word[6:0], carry};
    return word & ~preceding;
  endfunction

  // Running ToT count of one pixel over one word. Only the first pulse that
  // ends inside the word gives an event.
  function automatic void tot_step(input logic [7:0] word, input logic carry,
                                   inout logic [5:0] count,
                                   output logic event_valid, output logic [5:0] event_tot);
    logic previous;
    previous = carry;
    event_valid = 1'b0;
    event_tot = 6'd0;
    for (int k = 0; k < 8; k++) begin
      if (word[k]) begin
        if (count != 6'd63)
          count = count + 6'd1;
      end else begin
        if (previous && !event_valid) begin
          event_valid = 1'b1;
          event_tot = count;
        end
        count = 6'd0;
      end
      previous = word[k];
    end
  endfunction

  function automatic int end_bin(int position, int positions);
    return 8 * (position + 1) / positions - 1;
  endfunction

  // Word address of a ToT event in its bank
  function automatic int hist_word(int pixel, int tot);
    return (pixel % 8) * 32 + tot / 2;
  endfunction

endpackage
