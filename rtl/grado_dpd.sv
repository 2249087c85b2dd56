module grado_dpd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  output logic [15:0] pd_i,
  output logic [15:0] pd_q,
  output logic        pd_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        obs_valid,
  input  logic        cap_trigger,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic        rst;
  logic        bridge_rst;

  // bridge
  logic        req;
  logic [13:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_level;

  // forward path
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;
  logic        bypass;
  logic        swap;
  logic        bank;
  logic        idle_en;
  logic        idle_we;
  logic [1:0]  idle_tap;
  logic [5:0]  idle_addr;
  logic [27:0] idle_wdata;
  logic [27:0] idle_rdata;

  // capture
  logic        capture_arm;
  logic [5:0]  loop_delay;
  logic        capture_armed;
  logic        capturing;
  logic        capture_done;
  logic        capture_slip;
  logic [15:0] trigger_ignored;
  logic        capture_mem_en;
  logic [63:0] capture_mem_rdata;
  logic        cap_rd_en;
  logic [7:0]  cap_rd_addr;

  // regressor unit
  logic        beam_start;
  logic        beam_page;
  logic        snap_start;
  logic [7:0]  first_word;
  logic [7:0]  stride;
  logic [4:0]  count;
  logic [15:0] g_re;
  logic [15:0] g_im;
  logic        regressor_busy;
  logic        beam_done;
  logic        snap_done;
  logic [15:0] saturated;
  logic [23:0] b1_re;
  logic [23:0] b1_im;
  logic [23:0] b3_re;
  logic [23:0] b3_im;
  logic [23:0] b5_re;
  logic [23:0] b5_im;
  logic        path_en;
  logic [6:0]  path_addr;
  logic [63:0] path_rdata;
  logic        snapshot_mem_en;
  logic [63:0] snapshot_mem_rdata;
  logic        snap_rd_en;
  logic [7:0]  snap_rd_addr;
  logic [63:0] snap_rd_data;

  // RLS engine
  logic        p_init;
  logic [2:0]  delta_exp;
  logic        run_start;
  logic [3:0]  s;
  logic [3:0]  mu;
  logic        base_identity;
  logic        rls_busy;
  logic        p_writing;
  logic        p_init_done;
  logic        run_done;
  logic        rls_error;
  logic [3:0]  rls_error_code;
  logic [8:0]  update_cycles;
  logic        matrix_en;
  logic [63:0] matrix_rdata;
  logic        commit;
  logic [3:0]  coef_sel;
  logic [23:0] coef_re;
  logic [23:0] coef_im;
  logic [3:0]  shadow_sel;
  logic [23:0] shadow_re;
  logic [23:0] shadow_im;

  // table builder
  logic        build_start;
  logic        builder_busy;
  logic        builder_swap;
  logic        builder_idle_en;
  logic        builder_idle_we;
  logic [1:0]  builder_idle_tap;
  logic [5:0]  builder_idle_addr;
  logic [27:0] builder_idle_wdata;

  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        unit_abort;

  // chains are stitched by the flow
  assign scan_out = 9'd0;

  dpd_reset u_reset (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .rst        (rst),
    .bridge_rst (bridge_rst)
  );

  dpd_forward u_forward (
    .clk          (clk),
    .rst          (rst),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_valid     (tx_valid),
    .pd_i         (pd_i),
    .pd_q         (pd_q),
    .pd_valid     (pd_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .bypass       (bypass),
    .swap         (swap),
    .bank         (bank),
    .idle_en      (idle_en),
    .idle_we      (idle_we),
    .idle_tap     (idle_tap),
    .idle_addr    (idle_addr),
    .idle_wdata   (idle_wdata),
    .idle_rdata   (idle_rdata)
  );

  dpd_capture u_capture (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_valid    (sample_valid),
    .obs_i           (obs_i),
    .obs_q           (obs_q),
    .obs_valid       (obs_valid),
    .cap_trigger     (cap_trigger),
    .arm             (capture_arm),
    .abort           (unit_abort),
    .loop_delay      (loop_delay),
    .armed           (capture_armed),
    .capturing       (capturing),
    .done            (capture_done),
    .slip            (capture_slip),
    .trigger_ignored (trigger_ignored),
    .rd_en           (cap_rd_en),
    .rd_addr         (cap_rd_addr),
    .mem_en          (capture_mem_en),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (capture_mem_rdata)
  );

  dpd_regressor u_regressor (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beam_start    (beam_start),
    .page          (beam_page),
    .snap_start    (snap_start),
    .abort         (unit_abort),
    .first_word    (first_word),
    .stride        (stride),
    .count         (count),
    .g_re          (g_re),
    .g_im          (g_im),
    .busy          (regressor_busy),
    .beam_done     (beam_done),
    .snap_done     (snap_done),
    .saturated     (saturated),
    .b1_re         (b1_re),
    .b1_im         (b1_im),
    .b3_re         (b3_re),
    .b3_im         (b3_im),
    .b5_re         (b5_re),
    .b5_im         (b5_im),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (capture_mem_rdata),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_addr  (snap_rd_addr),
    .snap_rd_data  (snap_rd_data),
    .path_en       (path_en),
    .path_we       (mem_we),
    .path_addr     (path_addr),
    .path_wdata    (mem_wdata),
    .path_rdata    (path_rdata),
    .snapmem_en    (snapshot_mem_en),
    .snapmem_we    (mem_we),
    .snapmem_addr  (mem_addr),
    .snapmem_wdata (mem_wdata),
    .snapmem_rdata (snapshot_mem_rdata)
  );

  dpd_rls u_rls (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .p_init        (p_init),
    .delta_exp     (delta_exp),
    .run_start     (run_start),
    .count         (count),
    .s             (s),
    .mu            (mu),
    .base_identity (base_identity),
    .abort         (unit_abort),
    .busy          (rls_busy),
    .p_writing     (p_writing),
    .p_init_done   (p_init_done),
    .run_done      (run_done),
    .error         (rls_error),
    .error_code    (rls_error_code),
    .update_cycles (update_cycles),
    .b1_re         (b1_re),
    .b1_im         (b1_im),
    .b3_re         (b3_re),
    .b3_im         (b3_im),
    .b5_re         (b5_re),
    .b5_im         (b5_im),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_addr  (snap_rd_addr),
    .snap_rd_data  (snap_rd_data),
    .mat_en        (matrix_en),
    .mat_we        (mem_we),
    .mat_addr      (mem_addr[6:0]),
    .mat_wdata     (mem_wdata),
    .mat_rdata     (matrix_rdata),
    .commit        (commit),
    .shadow_sel    (shadow_sel),
    .shadow_re     (shadow_re),
    .shadow_im     (shadow_im),
    .coef_sel      (coef_sel),
    .coef_re       (coef_re),
    .coef_im       (coef_im)
  );

  dpd_table_builder u_table_builder (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (build_start),
    .abort      (unit_abort),
    .busy       (builder_busy),
    .swap       (builder_swap),
    .coef_sel   (shadow_sel),
    .coef_re    (shadow_re),
    .coef_im    (shadow_im),
    .idle_en    (builder_idle_en),
    .idle_we    (builder_idle_we),
    .idle_tap   (builder_idle_tap),
    .idle_addr  (builder_idle_addr),
    .idle_wdata (builder_idle_wdata)
  );

  dpd_control u_control (
    .clk                (clk),
    .rst                (rst),
    .bridge_rst         (bridge_rst),
    .req                (req),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .irq_level          (irq_level),
    .bypass             (bypass),
    .swap               (swap),
    .bank               (bank),
    .idle_en            (idle_en),
    .idle_we            (idle_we),
    .idle_tap           (idle_tap),
    .idle_addr          (idle_addr),
    .idle_wdata         (idle_wdata),
    .idle_rdata         (idle_rdata),
    .capture_arm        (capture_arm),
    .loop_delay         (loop_delay),
    .capture_armed      (capture_armed),
    .capturing          (capturing),
    .capture_done       (capture_done),
    .capture_slip       (capture_slip),
    .trigger_ignored    (trigger_ignored),
    .capture_mem_en     (capture_mem_en),
    .capture_mem_rdata  (capture_mem_rdata),
    .beam_start         (beam_start),
    .beam_page          (beam_page),
    .snap_start         (snap_start),
    .first_word         (first_word),
    .stride             (stride),
    .count              (count),
    .g_re               (g_re),
    .g_im               (g_im),
    .regressor_busy     (regressor_busy),
    .beam_done          (beam_done),
    .snap_done          (snap_done),
    .saturated          (saturated),
    .b1_re              (b1_re),
    .b1_im              (b1_im),
    .b3_re              (b3_re),
    .b3_im              (b3_im),
    .b5_re              (b5_re),
    .b5_im              (b5_im),
    .path_en            (path_en),
    .path_addr          (path_addr),
    .path_rdata         (path_rdata),
    .snapshot_mem_en    (snapshot_mem_en),
    .snapshot_mem_rdata (snapshot_mem_rdata),
    .p_init             (p_init),
    .delta_exp          (delta_exp),
    .run_start          (run_start),
    .s                  (s),
    .mu                 (mu),
    .base_identity      (base_identity),
    .rls_busy           (rls_busy),
    .p_writing          (p_writing),
    .p_init_done        (p_init_done),
    .run_done           (run_done),
    .rls_error          (rls_error),
    .rls_error_code     (rls_error_code),
    .update_cycles      (update_cycles),
    .matrix_en          (matrix_en),
    .matrix_rdata       (matrix_rdata),
    .commit             (commit),
    .coef_sel           (coef_sel),
    .coef_re            (coef_re),
    .coef_im            (coef_im),
    .build_start        (build_start),
    .builder_busy       (builder_busy),
    .builder_swap       (builder_swap),
    .builder_idle_en    (builder_idle_en),
    .builder_idle_we    (builder_idle_we),
    .builder_idle_tap   (builder_idle_tap),
    .builder_idle_addr  (builder_idle_addr),
    .builder_idle_wdata (builder_idle_wdata),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .unit_abort         (unit_abort)
  );

  dpd_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .irq_level     (irq_level),
    .irq           (irq)
  );

endmodule
