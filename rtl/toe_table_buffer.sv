// Two-entry write buffer of one control-block bank.
module toe_table_buffer
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // ISSUE
  input  logic [1:0] issue_match,                 // the issued op's row is held here
  input  logic bank_read,
  output logic [1:0] entry_valid,
  output logic [1:0][7:0] entry_row,

  // OP IN THE READ STAGE
  input  logic pending_here,
  input  logic [7:0] pending_row,

  // FILL FROM THE RESULT REGISTER
  input  logic fill,
  input  logic [7:0] fill_row,
  input  cb_t fill_data,

  // DRAIN TO THE MACRO
  output logic drain,
  output logic [7:0] drain_row,
  output cb_t drain_data,

  // FIRST-STAGE FORWARD
  output logic forward_hit,
  output cb_t forward_data
);

  // ENTRIES
  logic [1:0] valid;
  logic [7:0] row [2];
  cb_t data [2];
  logic oldest;                                   // entry filled first

  // MATCHES
  // The issue match is made by the table for each op source before its
  // scheduler picks one, so only the pick is in front of the drain.
  logic [1:0] pending_match;
  logic [1:0] fill_match;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      pending_match[entry] = valid[entry] && pending_here && row[entry] == pending_row;
      fill_match[entry] = valid[entry] && fill && row[entry] == fill_row;
      entry_row[entry] = row[entry];
    end
  end

  assign entry_valid = valid;

  // DRAIN CHOICE
  // An entry is held back while an op that skipped its read still has to
  // forward it (issued now or one cycle ago), and while the result register
  // is about to combine into it. The choice uses registers only, and the op
  // issued in this cycle can only cancel the drain.
  logic [1:0] candidate;
  logic [1:0] choose;

  assign candidate = valid & ~pending_match & ~fill_match;
  assign choose[0] = candidate[0] && (!oldest || !candidate[1]);
  assign choose[1] = candidate[1] && !choose[0];
  assign drain = !bank_read && (choose & ~issue_match) != 2'b00;

  always_comb begin
    drain_row = '0;
    drain_data = '0;
    for (int entry = 0; entry < 2; entry++) begin
      drain_row = drain_row | row[entry] & {8{choose[entry]}};
      drain_data = drain_data | data[entry] & {CB_BITS{choose[entry]}};
    end
  end

  // FILL
  // A result of a buffered row overwrites that entry, otherwise it takes an
  // entry that is free after this cycle's drain.
  logic [1:0] released;
  logic [1:0] free_after;
  logic [1:0] allocate;
  logic [1:0] load;

  assign released = choose & {2{drain}};
  assign free_after = ~valid | released;
  assign allocate[0] = fill && fill_match == 2'b00 && free_after[0];
  assign allocate[1] = fill && fill_match == 2'b00 && !free_after[0] && free_after[1];
  assign load = fill_match | allocate;

  // FORWARD
  // The entry that the first stage forwards is chosen one cycle early from
  // the op in the read stage. That entry cannot drain meanwhile, and a fill
  // of the same row lands in the entry that it loads.
  logic [1:0] lookup_next;
  logic [1:0] lookup_match;

  assign lookup_next = fill && pending_here && fill_row == pending_row ? load : pending_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_match <= 2'b00;
    end else begin
      lookup_match <= lookup_next;
    end
  end

  assign forward_hit = lookup_match != 2'b00;

  always_comb begin
    forward_data = '0;
    for (int entry = 0; entry < 2; entry++) begin
      forward_data = forward_data | data[entry] & {CB_BITS{lookup_match[entry]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 2'b00;
      oldest <= 1'b0;
    end else begin
      valid <= valid & ~released | load;
      if (allocate != 2'b00) begin
        oldest <= !allocate[1];
      end else if (drain) begin
        oldest <= !choose[1];
      end
    end
  end

  // ENTRY REGISTERS
  for (genvar entry = 0; entry < 2; entry++) begin : slot
    logic gated_clk;
    logic [7:0] stored_row;
    cb_t stored_data;

    toe_clock_gate gate (
      .clk(clk),
      .enable(load[entry]),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_row <= fill_row;
      stored_data <= fill_data;
    end

    assign row[entry] = stored_row;
    assign data[entry] = stored_data;
  end

endmodule
