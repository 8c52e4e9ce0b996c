// DNS-over-TCP connection terminator for one pair of 400G ports.
module toe
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // INGRESS
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [199:0] s_axis_tuser,

  // QUERY EGRESS
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [127:0] m_axis_tuser,

  // RESPONSE DESCRIPTORS
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [127:0] rsp_data,

  // ADMISSION MESSAGES
  output logic adm_valid,
  input  logic adm_ready,
  output logic [63:0] adm_data,

  // CONTROL
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // SCAN
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // RESETS
  logic core_reset;
  logic fabric_reset;

  toe_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  toe_reset_sync fabric_reset_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .reset(fabric_reset)
  );

  // Every core unit takes its own copy of the core reset, registered once, so
  // that no single flop drives the resets of the whole die. The copies are
  // equal in delay, so every unit enters and leaves reset in the same cycle,
  // and they are kept so that synthesis does not merge them back into one.
  logic ingress_reset;
  logic cookie_reset;
  logic table_reset;
  logic reasm_reset;
  logic extract_reset;
  logic resp_reset;
  logic ctrl_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    ingress_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cookie_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    table_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reasm_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    extract_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    resp_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ctrl_reset <= core_reset;
  end

  // Chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

  // INTERCONNECT
  config_t cfg;
  logic clear_done;

  logic header_valid;
  logic header_ready;
  header_op_t header_op;
  segment_info_t header_info;
  logic header_frame_open;
  logic frame_end;
  logic [VERDICT_RING-1:0] verdict_ring;
  logic ring_failure;
  logic queued_failure;
  logic header_space;
  logic plan_valid;
  write_plan_t plan;
  logic result_valid;
  header_result_t result;

  logic checksum_valid;
  logic checksum_pass;
  logic written_valid;

  logic cookie_valid;
  logic cookie_ready;
  cookie_request_t cookie_request;
  logic syn_checksum_valid;
  logic syn_checksum_pass;
  logic cookie_verdict_valid;
  logic cookie_verdict_pass;
  logic synack_valid;
  logic synack_ready;
  response_t synack;

  logic extent_available;
  extent_t extent_next;
  logic extent_take;
  logic close_extent_valid;
  extent_t close_extent;
  logic hole_available;
  hole_index_t hole_next;
  logic hole_take;

  logic reasm_op_valid;
  logic reasm_op_ready;
  internal_op_t reasm_op;
  logic delta_valid;
  logic delta_ready;
  internal_op_t delta_op;
  logic internal_valid;
  internal_result_t internal_result;

  logic event_valid;
  logic event_ready;
  event_t event_record;

  logic [3:0] writer_request;
  logic [3:0] writer_grant;
  logic [3:0] writer_write;
  logic [3:0][7:0] writer_row;
  logic [3:0][255:0] writer_data;
  logic [3:0] writer_read_valid;
  logic [3:0] reader_request;
  logic [3:0] reader_grant;
  logic [3:0][7:0] reader_row;
  logic [3:0] reader_read_valid;
  logic [3:0][255:0] rb_read_data;

  logic response_valid;
  logic response_ready;
  response_t response;
  logic admission_valid;
  logic admission_ready;
  admission_t admission;

  logic [COUNTERS-1:0] ingress_count;
  logic [COUNTERS-1:0] cookie_count;
  logic [COUNTERS-1:0] table_count;
  logic [COUNTERS-1:0] reasm_count;
  logic [COUNTERS-1:0] extract_count;
  logic [COUNTERS-1:0] count;

  assign count = ingress_count | cookie_count | table_count | reasm_count | extract_count;

  // OUTPUT BACKPRESSURE
  // Each port's held-off state is registered beside its pins and combined a
  // cycle later, so that a late ready input meets one gate before a flop. The
  // epoch counter then sees the held-off cycles two cycles late.
  logic egress_held;
  logic response_held;
  logic admission_held;
  logic outputs_held;

  always_ff @(posedge clk) begin
    if (table_reset) begin
      egress_held <= 1'b0;
      response_held <= 1'b0;
      admission_held <= 1'b0;
      outputs_held <= 1'b0;
    end else begin
      egress_held <= m_axis_tvalid & ~m_axis_tready;
      response_held <= rsp_valid & ~rsp_ready;
      admission_held <= adm_valid & ~adm_ready;
      outputs_held <= egress_held | response_held | admission_held;
    end
  end

  // UNITS
  toe_ingress ingress (
    .clk(clk),
    .reset(ingress_reset),
    .test_enable(scan_en),
    .cfg(cfg),
    .clear_done(clear_done),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_op(header_op),
    .header_info(header_info),
    .header_frame_open(header_frame_open),
    .frame_end(frame_end),
    .verdict_ring(verdict_ring),
    .ring_failure(ring_failure),
    .plan_valid(plan_valid),
    .plan(plan),
    .checksum_valid(checksum_valid),
    .checksum_pass(checksum_pass),
    .written_valid(written_valid),
    .cookie_valid(cookie_valid),
    .cookie_ready(cookie_ready),
    .cookie_request(cookie_request),
    .syn_checksum_valid(syn_checksum_valid),
    .syn_checksum_pass(syn_checksum_pass),
    .writer_request(writer_request),
    .writer_grant(writer_grant),
    .writer_write(writer_write),
    .writer_row(writer_row),
    .writer_data(writer_data),
    .writer_read_valid(writer_read_valid),
    .rb_read_data(rb_read_data),
    .count(ingress_count)
  );

  toe_cookie cookie (
    .clk(clk),
    .reset(cookie_reset),
    .test_enable(scan_en),
    .cfg(cfg),
    .cookie_valid(cookie_valid),
    .cookie_ready(cookie_ready),
    .cookie_request(cookie_request),
    .syn_checksum_valid(syn_checksum_valid),
    .syn_checksum_pass(syn_checksum_pass),
    .verdict_valid(cookie_verdict_valid),
    .verdict_pass(cookie_verdict_pass),
    .synack_valid(synack_valid),
    .synack_ready(synack_ready),
    .synack(synack),
    .count(cookie_count)
  );

  toe_table connection_table (
    .clk(clk),
    .reset(table_reset),
    .test_enable(scan_en),
    .cfg(cfg),
    .outputs_held(outputs_held),
    .clear_done(clear_done),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_op(header_op),
    .header_space(header_space),
    .header_frame_open(header_frame_open),
    .frame_end(frame_end),
    .verdict_ring(verdict_ring),
    .failure_pending(ring_failure || queued_failure),
    .plan_valid(plan_valid),
    .plan(plan),
    .result_valid(result_valid),
    .result(result),
    .extent_available(extent_available),
    .extent_next(extent_next),
    .extent_take(extent_take),
    .hole_available(hole_available),
    .hole_next(hole_next),
    .hole_take(hole_take),
    .reasm_op_valid(reasm_op_valid),
    .reasm_op_ready(reasm_op_ready),
    .reasm_op(reasm_op),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .delta_op(delta_op),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .count(table_count)
  );

  toe_reasm reasm (
    .clk(clk),
    .reset(reasm_reset),
    .test_enable(scan_en),
    .header_accept(header_valid & header_ready),
    .header_info(header_info),
    .header_space(header_space),
    .result_valid(result_valid),
    .result(result),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .extent_available(extent_available),
    .extent_next(extent_next),
    .extent_take(extent_take),
    .close_extent_valid(close_extent_valid),
    .close_extent(close_extent),
    .hole_available(hole_available),
    .hole_next(hole_next),
    .hole_take(hole_take),
    .checksum_valid(checksum_valid),
    .checksum_pass(checksum_pass),
    .queued_failure(queued_failure),
    .written_valid(written_valid),
    .cookie_verdict_valid(cookie_verdict_valid),
    .cookie_verdict_pass(cookie_verdict_pass),
    .reasm_op_valid(reasm_op_valid),
    .reasm_op_ready(reasm_op_ready),
    .reasm_op(reasm_op),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_out(event_record),
    .writer_request(writer_request),
    .writer_grant(writer_grant),
    .writer_write(writer_write),
    .writer_row(writer_row),
    .writer_data(writer_data),
    .writer_read_valid(writer_read_valid),
    .reader_request(reader_request),
    .reader_grant(reader_grant),
    .reader_row(reader_row),
    .reader_read_valid(reader_read_valid),
    .rb_read_data(rb_read_data),
    .count(reasm_count)
  );

  toe_extract extract (
    .clk(clk),
    .reset(extract_reset),
    .test_enable(scan_en),
    .cfg(cfg),
    .result_valid(result_valid),
    .result(result),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_in(event_record),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .delta_op(delta_op),
    .close_extent_valid(close_extent_valid),
    .close_extent(close_extent),
    .reader_request(reader_request),
    .reader_grant(reader_grant),
    .reader_row(reader_row),
    .reader_read_valid(reader_read_valid),
    .rb_read_data(rb_read_data),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response(response),
    .admission_valid(admission_valid),
    .admission_ready(admission_ready),
    .admission(admission),
    .count(extract_count)
  );

  toe_resp resp (
    .clk(clk),
    .reset(resp_reset),
    .test_enable(scan_en),
    .synack_valid(synack_valid),
    .synack_ready(synack_ready),
    .synack(synack),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response(response),
    .admission_valid(admission_valid),
    .admission_ready(admission_ready),
    .admission(admission),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .adm_valid(adm_valid),
    .adm_ready(adm_ready),
    .adm_data(adm_data)
  );

  toe_ctrl ctrl (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .clk(clk),
    .core_reset(ctrl_reset),
    .test_enable(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .clear_done(clear_done),
    .count(count),
    .cfg(cfg)
  );

endmodule
