// Output queue whose last place is the output register.
module toe_resp_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic in_valid,                        // must be low while full is high
  input  logic [WIDTH-1:0] in_data,
  output logic full,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PLACES = DEPTH - 1;            // buffer places in front of the output register
  localparam int POINTER_BITS = $clog2(PLACES);

  // OCCUPANCY
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] stored;
  logic buffer_empty;
  logic out_load;
  logic from_buffer;
  logic to_buffer;
  logic [POINTER_BITS:0] stored_next;
  logic out_valid_next;

  assign buffer_empty = stored == '0;
  assign out_load = !out_valid || out_ready;
  assign from_buffer = out_load && !buffer_empty;
  assign to_buffer = in_valid && !(out_load && buffer_empty);
  assign stored_next = stored + (POINTER_BITS + 1)'(to_buffer) - (POINTER_BITS + 1)'(from_buffer);
  assign out_valid_next = out_load ? (!buffer_empty || in_valid) : 1'b1;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(PLACES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      out_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (from_buffer) head <= step(head);
      if (to_buffer) tail <= step(tail);
      stored <= stored_next;
      out_valid <= out_valid_next;
      full <= stored_next == (POINTER_BITS + 1)'(PLACES) && out_valid_next;
    end
  end

  // BUFFER
  logic [WIDTH-1:0] buffer [PLACES];

  for (genvar i = 0; i < PLACES; i++) begin : place
    logic place_clock;
    logic [WIDTH-1:0] data;

    toe_clock_gate gate (
      .clk(clk),
      .enable(to_buffer && tail == POINTER_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk(place_clock)
    );

    always_ff @(posedge place_clock) begin
      data <= in_data;
    end

    assign buffer[i] = data;
  end

  // OUTPUT REGISTER
  logic out_clock;

  toe_clock_gate out_gate (
    .clk(clk),
    .enable(out_load && (!buffer_empty || in_valid)),
    .test_enable(test_enable),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= buffer_empty ? in_data : buffer[head];
  end

endmodule
