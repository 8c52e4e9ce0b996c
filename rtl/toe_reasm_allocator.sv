// Free bitmap that keeps two free indices ready for the table.
module toe_reasm_allocator #(
  parameter int COUNT = 512,
  parameter int GROUP = 32,
  localparam int INDEX_BITS = $clog2(COUNT),
  localparam int GROUPS = COUNT / GROUP,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int BIT_BITS = $clog2(GROUP)
) (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic [COUNT-1:0] release_mask,
  output logic available,
  output logic [INDEX_BITS-1:0] next
);

  // FREE BITMAP
  logic [COUNT-1:0] free;
  logic [GROUPS-1:0][GROUP-1:0] free_groups;
  logic [COUNT-1:0] claim_mask;

  assign free_groups = free;

  // GROUP SEARCH
  logic [GROUPS-1:0] group_free;
  logic group_found;
  logic [GROUP_BITS-1:0] group_index;

  for (genvar group = 0; group < GROUPS; group++) begin : group_summary
    assign group_free[group] = |free_groups[group];
  end

  toe_reasm_first #(
    .WIDTH(GROUPS)
  ) group_first (
    .bits(group_free),
    .found(group_found),
    .index(group_index)
  );

  // BIT SEARCH
  // Only one search is in flight, so the word captured in the first stage
  // cannot lose a bit before the second stage claims it.
  logic searching;
  logic [GROUP_BITS-1:0] search_group;
  logic [GROUP-1:0] search_word;
  logic bit_found;
  logic [BIT_BITS-1:0] bit_index;
  logic claim;
  logic [INDEX_BITS-1:0] claimed;

  toe_reasm_first #(
    .WIDTH(GROUP)
  ) bit_first (
    .bits(search_word),
    .found(bit_found),
    .index(bit_index)
  );

  assign claim = searching & bit_found;
  assign claimed = {search_group, bit_index};

  always_comb begin
    claim_mask = '0;
    claim_mask[claimed] = claim;
  end

  // READY INDICES
  logic first_valid;
  logic [INDEX_BITS-1:0] first;
  logic second_valid;
  logic [INDEX_BITS-1:0] second;
  logic taking;
  logic start;

  assign taking = take & first_valid;
  assign start = ~searching & group_found & (~first_valid | ~second_valid | taking);
  assign available = first_valid;
  assign next = first;

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      searching <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      free <= (free | release_mask) & ~claim_mask;
      searching <= start;

      if (taking) begin
        first_valid <= second_valid | claim;
        second_valid <= second_valid & claim;
      end else if (claim) begin
        first_valid <= 1'b1;
        second_valid <= first_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      search_group <= group_index;
      search_word <= free_groups[group_index];
    end

    if (taking) begin
      first <= second_valid ? second : claimed;
      second <= claimed;
    end else if (claim & ~first_valid) begin
      first <= claimed;
    end else if (claim) begin
      second <= claimed;
    end
  end

endmodule
