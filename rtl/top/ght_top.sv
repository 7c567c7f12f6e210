// Gloxinia-HT home tracker with two link ingresses, four slices and the memory channel spine.
module ght_top (
  // CORE CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,

  // LINK 0 REQUESTS
  input  logic link0_req_valid,
  output logic link0_req_ready,
  input  logic [63:0] link0_req_hdr,
  input  logic [127:0] link0_req_data,

  // LINK 1 REQUESTS
  input  logic link1_req_valid,
  output logic link1_req_ready,
  input  logic [63:0] link1_req_hdr,
  input  logic [127:0] link1_req_data,

  // LINK 0 RESPONSES
  output logic link0_rsp_valid,
  input  logic link0_rsp_ready,
  output logic [47:0] link0_rsp_hdr,
  output logic [127:0] link0_rsp_data,

  // LINK 1 RESPONSES
  output logic link1_rsp_valid,
  input  logic link1_rsp_ready,
  output logic [47:0] link1_rsp_hdr,
  output logic [127:0] link1_rsp_data,

  // MEMORY REQUESTS
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [63:0] mem_req_hdr,
  output logic [127:0] mem_req_data,

  // COMPLETIONS
  input  logic mem_cpl_valid,
  output logic mem_cpl_ready,
  input  logic [47:0] mem_cpl_hdr,
  input  logic [127:0] mem_cpl_data,

  // APB
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // TAP
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // SCAN
  input  logic scan_en,
  input  logic [ght_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [ght_pkg::SCAN_CHAINS-1:0] scan_out
);

  import ght_pkg::*;

  // RESETS
  // Each reset port enters its synchronizer at the data input, so assertion and release both take
  // two cycles and no register samples the asynchronous port directly. In test mode each
  // synchronizer is bypassed by its reset port so that scan controls the reset.
  logic test_mode;
  logic bist_hold;
  logic core_reset_source;                         // synchronized rst_n, without the BIST hold
  logic core_rst_n;                                // reset of every functional clk register
  logic apb_rst_n;

  ght_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .sync_reset_n(core_reset_source)
  );

  // The core reset register is clocked while either value is low, which also loads it from an unknown start.
  logic core_reset_next;
  logic core_reset_clk;

  assign core_reset_next = core_reset_source && !bist_hold;

  ght_clock_gate u_core_reset_gate (
    .clk(clk),
    .enable(!(core_reset_next && core_rst_n)),
    .scan_en(scan_en),
    .gclk(core_reset_clk)
  );

  always_ff @(posedge core_reset_clk) begin
    core_rst_n <= core_reset_next;
  end

  ght_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .sync_reset_n(apb_rst_n)
  );

  // HANDSHAKE OUTPUTS IN RESET
  // Each clk handshake output is low while rst_n is low, and pready while presetn is low, from the
  // port's falling edge and without a clock edge. The registers behind these outputs are reset before
  // a reset of at least three clock edges ends, so the gates open onto low registers at release.
  logic link0_req_ready_ungated;
  logic link1_req_ready_ungated;
  logic mem_cpl_ready_ungated;
  logic link0_rsp_valid_ungated;
  logic link1_rsp_valid_ungated;
  logic mem_req_valid_ungated;
  logic pready_ungated;

  assign link0_req_ready = link0_req_ready_ungated && rst_n;
  assign link1_req_ready = link1_req_ready_ungated && rst_n;
  assign mem_cpl_ready = mem_cpl_ready_ungated && rst_n;
  assign link0_rsp_valid = link0_rsp_valid_ungated && rst_n;
  assign link1_rsp_valid = link1_rsp_valid_ungated && rst_n;
  assign mem_req_valid = mem_req_valid_ungated && rst_n;
  assign pready = pready_ungated && presetn;

  // SPINE SIGNALS
  logic [4:0] hash_shift;

  logic [1:0][SLICES-1:0] dec_valid;
  logic [1:0][SLICES-1:0] dec_ready;
  req_hdr_t [1:0] dec_hdr;
  logic [1:0][DATA_W-1:0] dec_data;
  logic [SLICES-1:0][1:0] port_link_ready;
  logic [SLICES-1:0] port_link_room;

  logic [SLICES-1:0] port_mem_valid;
  logic [SLICES-1:0] port_mem_ready;
  mem_hdr_t [SLICES-1:0] port_mem_hdr;
  logic [SLICES-1:0][DATA_W-1:0] port_mem_data;

  logic [SLICES-1:0] steer_cpl_valid;
  logic [SLICES-1:0] steer_cpl_ready;
  cpl_hdr_t steer_cpl_hdr;
  logic [DATA_W-1:0] steer_cpl_data;

  logic [SLICES-1:0][1:0] port_rsp_valid;
  logic [SLICES-1:0][1:0] port_rsp_ready;
  rsp_hdr_t [SLICES-1:0] port_rsp_hdr;
  logic [SLICES-1:0][DATA_W-1:0] port_rsp_data;
  logic [1:0][SLICES-1:0] arb_rsp_valid;
  logic [1:0][SLICES-1:0] arb_rsp_ready;

  for (genvar k = 0; k < SLICES; k++) begin : g_crossing
    for (genvar link = 0; link < 2; link++) begin : g_link
      assign dec_ready[link][k] = port_link_ready[k][link];
      assign arb_rsp_valid[link][k] = port_rsp_valid[k][link];
      assign port_rsp_ready[k][link] = arb_rsp_ready[link][k];
    end
  end

  // SLICE SIGNALS
  logic [SLICES-1:0] slice_req_valid;
  logic [SLICES-1:0] slice_req_ready;
  req_hdr_t [SLICES-1:0] slice_req_hdr;
  logic [SLICES-1:0][DATA_W-1:0] slice_req_data;
  logic [SLICES-1:0] slice_req_link;
  logic [SLICES-1:0] slice_mem_valid;
  logic [SLICES-1:0] slice_mem_ready;
  mem_hdr_t [SLICES-1:0] slice_mem_hdr;
  logic [SLICES-1:0][DATA_W-1:0] slice_mem_data;
  logic [SLICES-1:0] slice_cpl_valid;
  logic [SLICES-1:0] slice_cpl_ready;
  cpl_hdr_t [SLICES-1:0] slice_cpl_hdr;
  logic [SLICES-1:0][DATA_W-1:0] slice_cpl_data;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0] slice_rsp_ready;
  rsp_hdr_t [SLICES-1:0] slice_rsp_hdr;
  logic [SLICES-1:0][DATA_W-1:0] slice_rsp_data;
  logic [SLICES-1:0] slice_rsp_link;

  logic [SLICES-1:0][5:0] slice_entries;
  logic [SLICES-1:0][6:0] slice_slots;
  logic [SLICES-1:0][7:0] slice_pending;
  logic [SLICES-1:0][3:0] slice_events;

  // BIST SIGNALS
  logic bist_start;
  logic bist_done;
  logic bist_fail;
  logic bist_running;
  logic [4:0] bist_macro;
  logic [6:0] bist_addr;
  logic [SLICES-1:0] slice_bist_active;
  logic [SLICES-1:0] slice_bist_write;
  logic [SLICES-1:0] slice_bist_read;
  logic [SLICES-1:0][6:0] slice_bist_addr;
  logic [SLICES-1:0] slice_bist_data;
  logic [SLICES-1:0][3:0] slice_bist_fail;
  logic [1:0] link_bist_active;
  logic [1:0] link_bist_write;
  logic [1:0] link_bist_read;
  logic [1:0][6:0] link_bist_addr;
  logic [1:0] link_bist_data;
  logic [1:0][2:0] link_bist_fail;

  // LINK INGRESS
  ght_link_ingress u_ingress0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hash_shift(hash_shift),
    .req_valid(link0_req_valid),
    .req_ready(link0_req_ready_ungated),
    .req_hdr(link0_req_hdr),
    .req_data(link0_req_data),
    .dec_valid(dec_valid[0]),
    .dec_ready(dec_ready[0]),
    .slice_room(port_link_room),
    .dec_hdr(dec_hdr[0]),
    .dec_data(dec_data[0]),
    .bist_active(link_bist_active[0]),
    .bist_write(link_bist_write[0]),
    .bist_read(link_bist_read[0]),
    .bist_addr(link_bist_addr[0]),
    .bist_data(link_bist_data[0]),
    .bist_fail(link_bist_fail[0])
  );

  ght_link_ingress u_ingress1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hash_shift(hash_shift),
    .req_valid(link1_req_valid),
    .req_ready(link1_req_ready_ungated),
    .req_hdr(link1_req_hdr),
    .req_data(link1_req_data),
    .dec_valid(dec_valid[1]),
    .dec_ready(dec_ready[1]),
    .slice_room(port_link_room),
    .dec_hdr(dec_hdr[1]),
    .dec_data(dec_data[1]),
    .bist_active(link_bist_active[1]),
    .bist_write(link_bist_write[1]),
    .bist_read(link_bist_read[1]),
    .bist_addr(link_bist_addr[1]),
    .bist_data(link_bist_data[1]),
    .bist_fail(link_bist_fail[1])
  );

  // SLICE PORTS
  ght_slice_port u_port0 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .link_valid({dec_valid[1][0], dec_valid[0][0]}),
    .link_ready(port_link_ready[0]),
    .link_room(port_link_room[0]),
    .link_hdr(dec_hdr),
    .link_data(dec_data),
    .req_valid(slice_req_valid[0]),
    .req_ready(slice_req_ready[0]),
    .req_hdr(slice_req_hdr[0]),
    .req_data(slice_req_data[0]),
    .req_link(slice_req_link[0]),
    .slice_mem_valid(slice_mem_valid[0]),
    .slice_mem_ready(slice_mem_ready[0]),
    .slice_mem_hdr(slice_mem_hdr[0]),
    .slice_mem_data(slice_mem_data[0]),
    .mem_valid(port_mem_valid[0]),
    .mem_ready(port_mem_ready[0]),
    .mem_hdr(port_mem_hdr[0]),
    .mem_data(port_mem_data[0]),
    .cpl_valid(steer_cpl_valid[0]),
    .cpl_ready(steer_cpl_ready[0]),
    .cpl_hdr(steer_cpl_hdr),
    .cpl_data(steer_cpl_data),
    .slice_cpl_valid(slice_cpl_valid[0]),
    .slice_cpl_ready(slice_cpl_ready[0]),
    .slice_cpl_hdr(slice_cpl_hdr[0]),
    .slice_cpl_data(slice_cpl_data[0]),
    .slice_rsp_valid(slice_rsp_valid[0]),
    .slice_rsp_ready(slice_rsp_ready[0]),
    .slice_rsp_hdr(slice_rsp_hdr[0]),
    .slice_rsp_data(slice_rsp_data[0]),
    .slice_rsp_link(slice_rsp_link[0]),
    .rsp_valid(port_rsp_valid[0]),
    .rsp_ready(port_rsp_ready[0]),
    .rsp_hdr(port_rsp_hdr[0]),
    .rsp_data(port_rsp_data[0])
  );

  ght_slice_port u_port1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .link_valid({dec_valid[1][1], dec_valid[0][1]}),
    .link_ready(port_link_ready[1]),
    .link_room(port_link_room[1]),
    .link_hdr(dec_hdr),
    .link_data(dec_data),
    .req_valid(slice_req_valid[1]),
    .req_ready(slice_req_ready[1]),
    .req_hdr(slice_req_hdr[1]),
    .req_data(slice_req_data[1]),
    .req_link(slice_req_link[1]),
    .slice_mem_valid(slice_mem_valid[1]),
    .slice_mem_ready(slice_mem_ready[1]),
    .slice_mem_hdr(slice_mem_hdr[1]),
    .slice_mem_data(slice_mem_data[1]),
    .mem_valid(port_mem_valid[1]),
    .mem_ready(port_mem_ready[1]),
    .mem_hdr(port_mem_hdr[1]),
    .mem_data(port_mem_data[1]),
    .cpl_valid(steer_cpl_valid[1]),
    .cpl_ready(steer_cpl_ready[1]),
    .cpl_hdr(steer_cpl_hdr),
    .cpl_data(steer_cpl_data),
    .slice_cpl_valid(slice_cpl_valid[1]),
    .slice_cpl_ready(slice_cpl_ready[1]),
    .slice_cpl_hdr(slice_cpl_hdr[1]),
    .slice_cpl_data(slice_cpl_data[1]),
    .slice_rsp_valid(slice_rsp_valid[1]),
    .slice_rsp_ready(slice_rsp_ready[1]),
    .slice_rsp_hdr(slice_rsp_hdr[1]),
    .slice_rsp_data(slice_rsp_data[1]),
    .slice_rsp_link(slice_rsp_link[1]),
    .rsp_valid(port_rsp_valid[1]),
    .rsp_ready(port_rsp_ready[1]),
    .rsp_hdr(port_rsp_hdr[1]),
    .rsp_data(port_rsp_data[1])
  );

  ght_slice_port u_port2 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .link_valid({dec_valid[1][2], dec_valid[0][2]}),
    .link_ready(port_link_ready[2]),
    .link_room(port_link_room[2]),
    .link_hdr(dec_hdr),
    .link_data(dec_data),
    .req_valid(slice_req_valid[2]),
    .req_ready(slice_req_ready[2]),
    .req_hdr(slice_req_hdr[2]),
    .req_data(slice_req_data[2]),
    .req_link(slice_req_link[2]),
    .slice_mem_valid(slice_mem_valid[2]),
    .slice_mem_ready(slice_mem_ready[2]),
    .slice_mem_hdr(slice_mem_hdr[2]),
    .slice_mem_data(slice_mem_data[2]),
    .mem_valid(port_mem_valid[2]),
    .mem_ready(port_mem_ready[2]),
    .mem_hdr(port_mem_hdr[2]),
    .mem_data(port_mem_data[2]),
    .cpl_valid(steer_cpl_valid[2]),
    .cpl_ready(steer_cpl_ready[2]),
    .cpl_hdr(steer_cpl_hdr),
    .cpl_data(steer_cpl_data),
    .slice_cpl_valid(slice_cpl_valid[2]),
    .slice_cpl_ready(slice_cpl_ready[2]),
    .slice_cpl_hdr(slice_cpl_hdr[2]),
    .slice_cpl_data(slice_cpl_data[2]),
    .slice_rsp_valid(slice_rsp_valid[2]),
    .slice_rsp_ready(slice_rsp_ready[2]),
    .slice_rsp_hdr(slice_rsp_hdr[2]),
    .slice_rsp_data(slice_rsp_data[2]),
    .slice_rsp_link(slice_rsp_link[2]),
    .rsp_valid(port_rsp_valid[2]),
    .rsp_ready(port_rsp_ready[2]),
    .rsp_hdr(port_rsp_hdr[2]),
    .rsp_data(port_rsp_data[2])
  );

  ght_slice_port u_port3 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .link_valid({dec_valid[1][3], dec_valid[0][3]}),
    .link_ready(port_link_ready[3]),
    .link_room(port_link_room[3]),
    .link_hdr(dec_hdr),
    .link_data(dec_data),
    .req_valid(slice_req_valid[3]),
    .req_ready(slice_req_ready[3]),
    .req_hdr(slice_req_hdr[3]),
    .req_data(slice_req_data[3]),
    .req_link(slice_req_link[3]),
    .slice_mem_valid(slice_mem_valid[3]),
    .slice_mem_ready(slice_mem_ready[3]),
    .slice_mem_hdr(slice_mem_hdr[3]),
    .slice_mem_data(slice_mem_data[3]),
    .mem_valid(port_mem_valid[3]),
    .mem_ready(port_mem_ready[3]),
    .mem_hdr(port_mem_hdr[3]),
    .mem_data(port_mem_data[3]),
    .cpl_valid(steer_cpl_valid[3]),
    .cpl_ready(steer_cpl_ready[3]),
    .cpl_hdr(steer_cpl_hdr),
    .cpl_data(steer_cpl_data),
    .slice_cpl_valid(slice_cpl_valid[3]),
    .slice_cpl_ready(slice_cpl_ready[3]),
    .slice_cpl_hdr(slice_cpl_hdr[3]),
    .slice_cpl_data(slice_cpl_data[3]),
    .slice_rsp_valid(slice_rsp_valid[3]),
    .slice_rsp_ready(slice_rsp_ready[3]),
    .slice_rsp_hdr(slice_rsp_hdr[3]),
    .slice_rsp_data(slice_rsp_data[3]),
    .slice_rsp_link(slice_rsp_link[3]),
    .rsp_valid(port_rsp_valid[3]),
    .rsp_ready(port_rsp_ready[3]),
    .rsp_hdr(port_rsp_hdr[3]),
    .rsp_data(port_rsp_data[3])
  );

  // SLICES
  // Slice scan chains run straight from the top scan ports. The top chains take the upper
  // scan bits and are tied off until they are stitched.
  ght_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(slice_req_valid[0]),
    .req_ready(slice_req_ready[0]),
    .req_hdr(slice_req_hdr[0]),
    .req_data(slice_req_data[0]),
    .req_link(slice_req_link[0]),
    .mem_valid(slice_mem_valid[0]),
    .mem_ready(slice_mem_ready[0]),
    .mem_hdr(slice_mem_hdr[0]),
    .mem_data(slice_mem_data[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_ready(slice_cpl_ready[0]),
    .cpl_hdr(slice_cpl_hdr[0]),
    .cpl_data(slice_cpl_data[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_ready(slice_rsp_ready[0]),
    .rsp_hdr(slice_rsp_hdr[0]),
    .rsp_data(slice_rsp_data[0]),
    .rsp_link(slice_rsp_link[0]),
    .stat_entries(slice_entries[0]),
    .stat_slots(slice_slots[0]),
    .stat_pending(slice_pending[0]),
    .stat_events(slice_events[0]),
    .bist_active(slice_bist_active[0]),
    .bist_write(slice_bist_write[0]),
    .bist_read(slice_bist_read[0]),
    .bist_addr(slice_bist_addr[0]),
    .bist_data(slice_bist_data[0]),
    .bist_fail(slice_bist_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ght_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(slice_req_valid[1]),
    .req_ready(slice_req_ready[1]),
    .req_hdr(slice_req_hdr[1]),
    .req_data(slice_req_data[1]),
    .req_link(slice_req_link[1]),
    .mem_valid(slice_mem_valid[1]),
    .mem_ready(slice_mem_ready[1]),
    .mem_hdr(slice_mem_hdr[1]),
    .mem_data(slice_mem_data[1]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_ready(slice_cpl_ready[1]),
    .cpl_hdr(slice_cpl_hdr[1]),
    .cpl_data(slice_cpl_data[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_ready(slice_rsp_ready[1]),
    .rsp_hdr(slice_rsp_hdr[1]),
    .rsp_data(slice_rsp_data[1]),
    .rsp_link(slice_rsp_link[1]),
    .stat_entries(slice_entries[1]),
    .stat_slots(slice_slots[1]),
    .stat_pending(slice_pending[1]),
    .stat_events(slice_events[1]),
    .bist_active(slice_bist_active[1]),
    .bist_write(slice_bist_write[1]),
    .bist_read(slice_bist_read[1]),
    .bist_addr(slice_bist_addr[1]),
    .bist_data(slice_bist_data[1]),
    .bist_fail(slice_bist_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ght_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(slice_req_valid[2]),
    .req_ready(slice_req_ready[2]),
    .req_hdr(slice_req_hdr[2]),
    .req_data(slice_req_data[2]),
    .req_link(slice_req_link[2]),
    .mem_valid(slice_mem_valid[2]),
    .mem_ready(slice_mem_ready[2]),
    .mem_hdr(slice_mem_hdr[2]),
    .mem_data(slice_mem_data[2]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_ready(slice_cpl_ready[2]),
    .cpl_hdr(slice_cpl_hdr[2]),
    .cpl_data(slice_cpl_data[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_ready(slice_rsp_ready[2]),
    .rsp_hdr(slice_rsp_hdr[2]),
    .rsp_data(slice_rsp_data[2]),
    .rsp_link(slice_rsp_link[2]),
    .stat_entries(slice_entries[2]),
    .stat_slots(slice_slots[2]),
    .stat_pending(slice_pending[2]),
    .stat_events(slice_events[2]),
    .bist_active(slice_bist_active[2]),
    .bist_write(slice_bist_write[2]),
    .bist_read(slice_bist_read[2]),
    .bist_addr(slice_bist_addr[2]),
    .bist_data(slice_bist_data[2]),
    .bist_fail(slice_bist_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ght_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(slice_req_valid[3]),
    .req_ready(slice_req_ready[3]),
    .req_hdr(slice_req_hdr[3]),
    .req_data(slice_req_data[3]),
    .req_link(slice_req_link[3]),
    .mem_valid(slice_mem_valid[3]),
    .mem_ready(slice_mem_ready[3]),
    .mem_hdr(slice_mem_hdr[3]),
    .mem_data(slice_mem_data[3]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_ready(slice_cpl_ready[3]),
    .cpl_hdr(slice_cpl_hdr[3]),
    .cpl_data(slice_cpl_data[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_ready(slice_rsp_ready[3]),
    .rsp_hdr(slice_rsp_hdr[3]),
    .rsp_data(slice_rsp_data[3]),
    .rsp_link(slice_rsp_link[3]),
    .stat_entries(slice_entries[3]),
    .stat_slots(slice_slots[3]),
    .stat_pending(slice_pending[3]),
    .stat_events(slice_events[3]),
    .bist_active(slice_bist_active[3]),
    .bist_write(slice_bist_write[3]),
    .bist_read(slice_bist_read[3]),
    .bist_addr(slice_bist_addr[3]),
    .bist_data(slice_bist_data[3]),
    .bist_fail(slice_bist_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // MEMORY REQUEST ARBITER
  ght_mem_arb u_mem_arb (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .slice_valid(port_mem_valid),
    .slice_ready(port_mem_ready),
    .slice_hdr(port_mem_hdr),
    .slice_data(port_mem_data),
    .mem_req_valid(mem_req_valid_ungated),
    .mem_req_ready(mem_req_ready),
    .mem_req_hdr(mem_req_hdr),
    .mem_req_data(mem_req_data)
  );

  // COMPLETION STEERING
  ght_cpl_steer u_cpl_steer (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .mem_cpl_valid(mem_cpl_valid),
    .mem_cpl_ready(mem_cpl_ready_ungated),
    .mem_cpl_hdr(mem_cpl_hdr),
    .mem_cpl_data(mem_cpl_data),
    .slice_valid(steer_cpl_valid),
    .slice_ready(steer_cpl_ready),
    .slice_hdr(steer_cpl_hdr),
    .slice_data(steer_cpl_data)
  );

  // RESPONSE ARBITERS
  ght_rsp_arb u_rsp_arb0 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .slice_valid(arb_rsp_valid[0]),
    .slice_ready(arb_rsp_ready[0]),
    .slice_hdr(port_rsp_hdr),
    .slice_data(port_rsp_data),
    .rsp_valid(link0_rsp_valid_ungated),
    .rsp_ready(link0_rsp_ready),
    .rsp_hdr(link0_rsp_hdr),
    .rsp_data(link0_rsp_data)
  );

  ght_rsp_arb u_rsp_arb1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .slice_valid(arb_rsp_valid[1]),
    .slice_ready(arb_rsp_ready[1]),
    .slice_hdr(port_rsp_hdr),
    .slice_data(port_rsp_data),
    .rsp_valid(link1_rsp_valid_ungated),
    .rsp_ready(link1_rsp_ready),
    .rsp_hdr(link1_rsp_hdr),
    .rsp_data(link1_rsp_data)
  );

  // REGISTERS
  ght_apb_regs u_apb_regs (
    .pclk(pclk),
    .preset_n(apb_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready_ungated),
    .pslverr(pslverr),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .slice_events(slice_events),
    .slice_entries(slice_entries),
    .slice_slots(slice_slots),
    .slice_pending(slice_pending),
    .hash_shift(hash_shift),
    .scan_en(scan_en)
  );

  // TAP
  // The TAP keeps the asynchronous trst_n of IEEE 1149.1, so it has no synchronizer.
  ght_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_running(bist_running),
    .bist_macro(bist_macro),
    .bist_addr(bist_addr)
  );

  // MEMORY BIST
  ght_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(core_reset_source),
    .start_toggle(bist_start),
    .hold(bist_hold),
    .slice_bist_active(slice_bist_active),
    .slice_bist_write(slice_bist_write),
    .slice_bist_read(slice_bist_read),
    .slice_bist_addr(slice_bist_addr),
    .slice_bist_data(slice_bist_data),
    .link_bist_active(link_bist_active),
    .link_bist_write(link_bist_write),
    .link_bist_read(link_bist_read),
    .link_bist_addr(link_bist_addr),
    .link_bist_data(link_bist_data),
    .slice_bist_fail(slice_bist_fail),
    .link_bist_fail(link_bist_fail),
    .done(bist_done),
    .fail(bist_fail),
    .running(bist_running),
    .macro(bist_macro),
    .addr(bist_addr),
    .scan_en(scan_en)
  );

endmodule
