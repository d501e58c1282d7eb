// ============================================================================
// fme_top.sv   Fanlight-FME top level, four AMP refinement partitions
// ============================================================================

module fme_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_phase,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic [2:0]   pix_dest,
  input  logic         pix_last,

  output logic         sv_valid,
  input  logic         sv_ready,
  output logic [31:0]  sv_data,

  input  logic         cost_valid,
  output logic         cost_ready,
  input  logic [127:0] cost_data,
  input  logic         cost_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [63:0]  nbr_data,
  input  logic         nbr_last,

  input  logic [7:0]   s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic axi_phase_q;
  logic clk_axi;
  logic core_reset_n;
  logic register_sync_n;
  logic register_reset_n;

  always_ff @(posedge clk)
    axi_phase_q <= axi_phase;

  fme_clock_gate u_axi_clock_gate (
    .clock       (clk),
    .enable      (axi_phase_q),
    .test_enable (scan_en),
    .gated_clock (clk_axi)
  );

  fme_reset_sync u_core_reset_sync (
    .clock       (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  fme_reset_sync u_register_reset_sync (
    .clock       (clk),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (register_sync_n)
  );

  always_ff @(posedge clk_axi)
    register_reset_n <= register_sync_n;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [7:0] lambda;
  logic [3:0] shape_enable;
  logic       merge_enable;
  logic [2:0] merge_limit;
  logic       result_sent;
  logic       ctu_sent;
  logic       result_stall;
  logic [3:0] instance_busy;

  fme_registers u_registers (
    .clock         (clk_axi),
    .reset_n       (register_reset_n),
    .core_clock    (clk),
    .register_edge (axi_phase_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .result_sent   (result_sent),
    .ctu_sent      (ctu_sent),
    .result_stall  (result_stall),
    .instance_busy (instance_busy),
    .core_in_reset (!core_reset_n),
    .lambda        (lambda),
    .shape_enable  (shape_enable),
    .merge_enable  (merge_enable),
    .merge_limit   (merge_limit)
  );

  // ==========================================================================
  // Cost intake and ranking
  // ==========================================================================

  logic [1:0]       ctx_valid;
  logic [1:0]       ctx_tag;
  logic [1:0][19:0] ctx_mask;
  logic [1:0]       ctx_left;
  logic [1:0][7:0]  ctx_lambda;
  logic [1:0][3:0]  ctx_shape_enable;
  logic [1:0]       ctx_merge_enable;
  logic [1:0][2:0]  ctx_merge_limit;
  logic             ctx_release;
  logic             ctx_release_index;
  logic [1:0]       slot_valid;
  logic             slot_release;
  logic             slot_release_index;
  logic             table_slot;
  logic [2:0]       table_cu;
  logic [7:0][27:0] table_vectors;

  fme_cost_rank u_cost_rank (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .cost_valid         (cost_valid),
    .cost_ready         (cost_ready),
    .cost_data          (cost_data),
    .cost_last          (cost_last),
    .lambda             (lambda),
    .shape_enable       (shape_enable),
    .merge_enable       (merge_enable),
    .merge_limit        (merge_limit),
    .sv_valid           (sv_valid),
    .sv_ready           (sv_ready),
    .sv_data            (sv_data),
    .ctx_valid          (ctx_valid),
    .ctx_tag            (ctx_tag),
    .ctx_mask           (ctx_mask),
    .ctx_left           (ctx_left),
    .ctx_lambda         (ctx_lambda),
    .ctx_shape_enable   (ctx_shape_enable),
    .ctx_merge_enable   (ctx_merge_enable),
    .ctx_merge_limit    (ctx_merge_limit),
    .ctx_release        (ctx_release),
    .ctx_release_index  (ctx_release_index),
    .slot_valid         (slot_valid),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .table_slot         (table_slot),
    .table_cu           (table_cu),
    .table_vectors      (table_vectors)
  );

  // ==========================================================================
  // CTU buffer and distribution
  // ==========================================================================

  logic               refill_allowed;
  logic               refill_accept;
  logic               refill_last;
  logic [127:0]       input_data;
  logic [1:0]         pair_can_start;
  logic [1:0]         pair_start;
  logic [3:0]         copy_sequence;
  logic [1:0]         pair_claim;
  logic [1:0]         copy_valid;
  logic [1:0]         copy_first;
  logic [1:0]         copy_last;
  logic [1:0]         copy_buffer;
  logic [1:0][127:0]  copy_data;
  logic [3:0][3:0]    window_done;
  logic [1:0][3:0]    copy_done;
  logic [3:0]         job_valid;
  logic [3:0]         job_last;
  logic [3:0][63:0]   job_data;
  logic [3:0]         result_valid;
  logic [3:0][95:0]   result_data;

  logic [3:0]         part_rst_n;
  logic [3:0]         part_wr_valid;
  logic [3:0]         part_wr_kind;
  logic [3:0]         part_wr_first;
  logic [3:0]         part_wr_buf;
  logic [3:0][127:0]  part_wr_data;
  logic [3:0]         part_job_valid;
  logic [3:0][63:0]   part_job_data;
  logic [3:0]         part_job_last;
  logic [3:0]         part_out_valid;
  logic [3:0][95:0]   part_out_data;
  logic [3:0]         part_buf_free;
  logic [3:0]         part_buf_busy;

  fme_ctu_buffer u_ctu_buffer (
    .clock          (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .ctx_valid      (ctx_valid),
    .ctx_tag        (ctx_tag),
    .ctx_mask       (ctx_mask),
    .refill_allowed (refill_allowed),
    .refill_accept  (refill_accept),
    .refill_last    (refill_last),
    .refill_data    (input_data),
    .pair_can_start (pair_can_start),
    .pair_start     (pair_start),
    .copy_sequence  (copy_sequence),
    .pair_claim     (pair_claim),
    .copy_valid     (copy_valid),
    .copy_first     (copy_first),
    .copy_last      (copy_last),
    .copy_buffer    (copy_buffer),
    .copy_data      (copy_data)
  );

  fme_pixel_hub u_pixel_hub (
    .clock          (clk),
    .reset_n        (core_reset_n),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_dest       (pix_dest),
    .pix_last       (pix_last),
    .refill_allowed (refill_allowed),
    .refill_accept  (refill_accept),
    .refill_last    (refill_last),
    .input_data     (input_data),
    .pair_can_start (pair_can_start),
    .pair_start     (pair_start),
    .copy_sequence  (copy_sequence),
    .pair_claim     (pair_claim),
    .copy_valid     (copy_valid),
    .copy_first     (copy_first),
    .copy_last      (copy_last),
    .copy_buffer    (copy_buffer),
    .copy_data      (copy_data),
    .window_done    (window_done),
    .copy_done      (copy_done),
    .job_valid      (job_valid),
    .job_last       (job_last),
    .job_data       (job_data),
    .part_rst_n     (part_rst_n),
    .part_wr_valid  (part_wr_valid),
    .part_wr_kind   (part_wr_kind),
    .part_wr_first  (part_wr_first),
    .part_wr_buf    (part_wr_buf),
    .part_wr_data   (part_wr_data),
    .part_job_valid (part_job_valid),
    .part_job_data  (part_job_data),
    .part_job_last  (part_job_last),
    .part_out_valid (part_out_valid),
    .part_out_data  (part_out_data),
    .part_buf_free  (part_buf_free),
    .part_buf_busy  (part_buf_busy),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .instance_busy  (instance_busy)
  );

  // ==========================================================================
  // Neighbours, jobs and decision
  // ==========================================================================

  logic [1:0]           nbr_full;
  logic [1:0][5:0][27:0] nbr_vector;
  logic [1:0][5:0]      nbr_available;
  logic                 nbr_release;
  logic                 nbr_release_index;
  logic [3:0]           decided_seq;
  logic                 result_free;
  logic                 cell_write;
  logic [1:0]           cell_x;
  logic [1:0]           cell_y;
  logic [27:0]          cell_vector;
  logic                 cell_available;

  fme_nbr_input u_nbr_input (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .nbr_valid          (nbr_valid),
    .nbr_ready          (nbr_ready),
    .nbr_data           (nbr_data),
    .nbr_last           (nbr_last),
    .slot_full          (nbr_full),
    .slot_vector        (nbr_vector),
    .slot_available     (nbr_available),
    .slot_release       (nbr_release),
    .slot_release_index (nbr_release_index)
  );

  fme_job_builder u_job_builder (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .ctx_valid          (ctx_valid),
    .ctx_tag            (ctx_tag),
    .ctx_mask           (ctx_mask),
    .ctx_left           (ctx_left),
    .ctx_lambda         (ctx_lambda),
    .ctx_merge_enable   (ctx_merge_enable),
    .ctx_merge_limit    (ctx_merge_limit),
    .slot_valid         (slot_valid),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .table_slot         (table_slot),
    .table_cu           (table_cu),
    .table_vectors      (table_vectors),
    .nbr_full           (nbr_full),
    .nbr_vector         (nbr_vector),
    .nbr_available      (nbr_available),
    .nbr_release        (nbr_release),
    .nbr_release_index  (nbr_release_index),
    .decided_seq        (decided_seq),
    .cell_write         (cell_write),
    .cell_x             (cell_x),
    .cell_y             (cell_y),
    .cell_vector_in     (cell_vector),
    .cell_available_in  (cell_available),
    .result_free        (result_free),
    .result_valid       (result_valid),
    .window_done        (window_done),
    .copy_done          (copy_done),
    .job_valid          (job_valid),
    .job_last           (job_last),
    .job_data           (job_data)
  );

  fme_decision u_decision (
    .clock             (clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .ctx_valid         (ctx_valid),
    .ctx_tag           (ctx_tag),
    .ctx_mask          (ctx_mask),
    .ctx_lambda        (ctx_lambda),
    .ctx_shape_enable  (ctx_shape_enable),
    .ctx_release       (ctx_release),
    .ctx_release_index (ctx_release_index),
    .decided_seq       (decided_seq),
    .result_free       (result_free),
    .cell_write        (cell_write),
    .cell_x            (cell_x),
    .cell_y            (cell_y),
    .cell_vector       (cell_vector),
    .cell_available    (cell_available),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .result_sent       (result_sent),
    .ctu_sent          (ctu_sent),
    .result_stall      (result_stall)
  );

  // ==========================================================================
  // Refinement partitions
  // ==========================================================================

  fme_refine u_refine_0 (
    .clk       (clk),
    .rst_n     (part_rst_n[0]),
    .wr_valid  (part_wr_valid[0]),
    .wr_kind   (part_wr_kind[0]),
    .wr_first  (part_wr_first[0]),
    .wr_buf    (part_wr_buf[0]),
    .wr_data   (part_wr_data[0]),
    .job_valid (part_job_valid[0]),
    .job_data  (part_job_data[0]),
    .job_last  (part_job_last[0]),
    .out_valid (part_out_valid[0]),
    .out_data  (part_out_data[0]),
    .buf_free  (part_buf_free[0]),
    .buf_busy  (part_buf_busy[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  fme_refine u_refine_1 (
    .clk       (clk),
    .rst_n     (part_rst_n[1]),
    .wr_valid  (part_wr_valid[1]),
    .wr_kind   (part_wr_kind[1]),
    .wr_first  (part_wr_first[1]),
    .wr_buf    (part_wr_buf[1]),
    .wr_data   (part_wr_data[1]),
    .job_valid (part_job_valid[1]),
    .job_data  (part_job_data[1]),
    .job_last  (part_job_last[1]),
    .out_valid (part_out_valid[1]),
    .out_data  (part_out_data[1]),
    .buf_free  (part_buf_free[1]),
    .buf_busy  (part_buf_busy[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  fme_refine u_refine_2 (
    .clk       (clk),
    .rst_n     (part_rst_n[2]),
    .wr_valid  (part_wr_valid[2]),
    .wr_kind   (part_wr_kind[2]),
    .wr_first  (part_wr_first[2]),
    .wr_buf    (part_wr_buf[2]),
    .wr_data   (part_wr_data[2]),
    .job_valid (part_job_valid[2]),
    .job_data  (part_job_data[2]),
    .job_last  (part_job_last[2]),
    .out_valid (part_out_valid[2]),
    .out_data  (part_out_data[2]),
    .buf_free  (part_buf_free[2]),
    .buf_busy  (part_buf_busy[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  fme_refine u_refine_3 (
    .clk       (clk),
    .rst_n     (part_rst_n[3]),
    .wr_valid  (part_wr_valid[3]),
    .wr_kind   (part_wr_kind[3]),
    .wr_first  (part_wr_first[3]),
    .wr_buf    (part_wr_buf[3]),
    .wr_data   (part_wr_data[3]),
    .job_valid (part_job_valid[3]),
    .job_data  (part_job_data[3]),
    .job_last  (part_job_last[3]),
    .out_valid (part_out_valid[3]),
    .out_data  (part_out_data[3]),
    .buf_free  (part_buf_free[3]),
    .buf_busy  (part_buf_busy[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

endmodule
