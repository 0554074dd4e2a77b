// Channel partition: one 2K-mode DVB-T channel from cells to 16 MS/s samples.
module dorado_chan (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  s_cell_tdata,
  input  logic        s_cell_tvalid,
  input  logic        s_cell_tlast,
  output logic        s_cell_tready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,             // connected by the flow
  output logic [3:0]  scan_out,
  input  logic        scan_en,             // connected by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,

  input  logic [1:0]  cfg_constellation,
  input  logic [1:0]  cfg_guard,
  input  logic [2:0]  cfg_hierarchy,
  input  logic [2:0]  cfg_rate_hp,
  input  logic [2:0]  cfg_rate_lp,
  input  logic        sync_run,
  input  logic        sync_tick,
  input  logic        sync_strobe,
  input  logic        sync_boundary,
  input  logic        sync_swap,

  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        stat_ready,
  output logic        stat_cell_error,

  input  logic        mbist_en,
  input  logic        mbist_we,
  input  logic        mbist_re,
  input  logic [9:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_checker,
  input  logic [3:0]  mbist_mask,
  input  logic        mbist_fifo_only,
  input  logic        mbist_clear,
  output logic [4:0]  mbist_fail
);

  // SCAN
  // The chains are stitched in placement order by the flow, so RTL only
  // ties the outputs.
  assign scan_out = 4'd0;

  // RESET
  logic rst_sync_n;

  cell_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // CONTROL
  logic       run;
  logic       start;
  logic [1:0] constellation;
  logic [1:0] guard;
  logic [2:0] hierarchy;
  logic [2:0] rate_hp;
  logic [2:0] rate_lp;
  logic       tick;
  logic       strobe;
  logic       boundary;
  logic       symbol_start;
  logic       map_start;
  logic       map_done;
  logic       fft_start;
  logic       fft_done;
  logic       bank_b_compute;
  logic       symbol_ready;

  chan_control u_control (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .cfg_constellation     (cfg_constellation),
    .cfg_guard             (cfg_guard),
    .cfg_hierarchy         (cfg_hierarchy),
    .cfg_rate_hp           (cfg_rate_hp),
    .cfg_rate_lp           (cfg_rate_lp),
    .sync_run              (sync_run),
    .sync_tick             (sync_tick),
    .sync_strobe           (sync_strobe),
    .sync_boundary         (sync_boundary),
    .sync_swap             (sync_swap),
    .symbol_ready          (symbol_ready),
    .map_done              (map_done),
    .fft_done              (fft_done),
    .run                   (run),
    .start                 (start),
    .latched_constellation (constellation),
    .latched_guard         (guard),
    .latched_hierarchy     (hierarchy),
    .latched_rate_hp       (rate_hp),
    .latched_rate_lp       (rate_lp),
    .tick                  (tick),
    .strobe                (strobe),
    .boundary              (boundary),
    .symbol_start          (symbol_start),
    .map_start             (map_start),
    .fft_start             (fft_start),
    .bank_b_compute        (bank_b_compute),
    .stat_ready            (stat_ready)
  );

  // MBIST COLLAR
  logic        bist_en;
  logic [9:0]  bist_addr;
  logic [31:0] bist_data;
  logic [31:0] bist_mask;
  logic        fifo_bist_write_en;
  logic        fifo_bist_read_en;
  logic        bank_bist_write_en;
  logic        bank_bist_read_en;
  logic [31:0] fifo_read_data;
  logic [31:0] bank_a_ram0_read_data;
  logic [31:0] bank_a_ram1_read_data;
  logic [31:0] bank_b_ram0_read_data;
  logic [31:0] bank_b_ram1_read_data;

  chan_mbist_collar u_mbist_collar (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .mbist_en              (mbist_en),
    .mbist_we              (mbist_we),
    .mbist_re              (mbist_re),
    .mbist_addr            (mbist_addr),
    .mbist_data            (mbist_data),
    .mbist_checker         (mbist_checker),
    .mbist_mask            (mbist_mask),
    .mbist_fifo_only       (mbist_fifo_only),
    .mbist_clear           (mbist_clear),
    .mbist_fail            (mbist_fail),
    .bist_en               (bist_en),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_mask             (bist_mask),
    .fifo_bist_write_en    (fifo_bist_write_en),
    .fifo_bist_read_en     (fifo_bist_read_en),
    .bank_bist_write_en    (bank_bist_write_en),
    .bank_bist_read_en     (bank_bist_read_en),
    .fifo_read_data        (fifo_read_data),
    .bank_a_ram0_read_data (bank_a_ram0_read_data),
    .bank_a_ram1_read_data (bank_a_ram1_read_data),
    .bank_b_ram0_read_data (bank_b_ram0_read_data),
    .bank_b_ram1_read_data (bank_b_ram1_read_data)
  );

  // CELL FIFO
  logic        fifo_write_en;
  logic [8:0]  fifo_write_addr;
  logic [31:0] fifo_write_data;
  logic [31:0] fifo_write_mask;
  logic        fifo_read_en;
  logic [8:0]  fifo_read_addr;
  logic        cell_read_en;
  logic [10:0] cell_position;
  logic [5:0]  cell_data;
  logic        symbol_release;

  chan_cell_fifo u_cell_fifo (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .run             (run),
    .s_cell_tdata    (s_cell_tdata),
    .s_cell_tvalid   (s_cell_tvalid),
    .s_cell_tlast    (s_cell_tlast),
    .s_cell_tready   (s_cell_tready),
    .stat_cell_error (stat_cell_error),
    .write_en        (fifo_write_en),
    .write_addr      (fifo_write_addr),
    .write_data      (fifo_write_data),
    .write_mask      (fifo_write_mask),
    .read_en         (fifo_read_en),
    .read_addr       (fifo_read_addr),
    .read_data       (fifo_read_data),
    .symbol_ready    (symbol_ready),
    .cell_read_en    (cell_read_en),
    .cell_position   (cell_position),
    .cell_data       (cell_data),
    .symbol_release  (symbol_release)
  );

  // The FIFO macro sees only the low nine address bits. The collar keeps
  // its strobes low from address 512 up.
  sram_2p_512x32 u_fifo_ram (
    .clk           (clk),
    .write_en      (fifo_write_en),
    .write_addr    (fifo_write_addr),
    .write_data    (fifo_write_data),
    .write_mask    (fifo_write_mask),
    .read_en       (fifo_read_en),
    .read_addr     (fifo_read_addr),
    .read_data     (fifo_read_data),
    .bist_en       (bist_en),
    .bist_write_en (fifo_bist_write_en),
    .bist_read_en  (fifo_bist_read_en),
    .bist_addr     (bist_addr[8:0]),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask)
  );

  // MAPPER
  // The mapper is held clear while the channel is stopped, which also
  // abandons a symbol that is being mapped.
  logic        mapper_clear;
  logic        bin_write_en;
  logic [10:0] bin_addr;
  logic [31:0] bin_data;

  assign mapper_clear = start || !run;

  chan_mapper u_mapper (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .start             (mapper_clear),
    .cfg_constellation (constellation),
    .cfg_guard         (guard),
    .cfg_hierarchy     (hierarchy),
    .cfg_rate_hp       (rate_hp),
    .cfg_rate_lp       (rate_lp),
    .map_start         (map_start),
    .map_done          (map_done),
    .cell_read_en      (cell_read_en),
    .cell_position     (cell_position),
    .cell_data         (cell_data),
    .symbol_release    (symbol_release),
    .bin_write_en      (bin_write_en),
    .bin_addr          (bin_addr),
    .bin_data          (bin_data)
  );

  // IFFT
  logic        fft_ram0_read_en;
  logic [9:0]  fft_ram0_read_addr;
  logic        fft_ram0_write_en;
  logic [9:0]  fft_ram0_write_addr;
  logic [31:0] fft_ram0_write_data;
  logic        fft_ram1_read_en;
  logic [9:0]  fft_ram1_read_addr;
  logic        fft_ram1_write_en;
  logic [9:0]  fft_ram1_write_addr;
  logic [31:0] fft_ram1_write_data;
  logic [31:0] compute_ram0_read_data;
  logic [31:0] compute_ram1_read_data;

  assign compute_ram0_read_data = bank_b_compute ? bank_b_ram0_read_data : bank_a_ram0_read_data;
  assign compute_ram1_read_data = bank_b_compute ? bank_b_ram1_read_data : bank_a_ram1_read_data;

  chan_ifft u_ifft (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .run             (run),
    .fft_start       (fft_start),
    .fft_done        (fft_done),
    .ram0_read_en    (fft_ram0_read_en),
    .ram0_read_addr  (fft_ram0_read_addr),
    .ram0_read_data  (compute_ram0_read_data),
    .ram0_write_en   (fft_ram0_write_en),
    .ram0_write_addr (fft_ram0_write_addr),
    .ram0_write_data (fft_ram0_write_data),
    .ram1_read_en    (fft_ram1_read_en),
    .ram1_read_addr  (fft_ram1_read_addr),
    .ram1_read_data  (compute_ram1_read_data),
    .ram1_write_en   (fft_ram1_write_en),
    .ram1_write_addr (fft_ram1_write_addr),
    .ram1_write_data (fft_ram1_write_data)
  );

  // BANK SETS
  logic        play_read_en;
  logic [10:0] play_read_addr;

  chan_bank_set u_bank_a (
    .clk                 (clk),
    .compute_role        (!bank_b_compute),
    .bin_write_en        (bin_write_en),
    .bin_addr            (bin_addr),
    .bin_data            (bin_data),
    .fft_ram0_read_en    (fft_ram0_read_en),
    .fft_ram0_read_addr  (fft_ram0_read_addr),
    .fft_ram0_write_en   (fft_ram0_write_en),
    .fft_ram0_write_addr (fft_ram0_write_addr),
    .fft_ram0_write_data (fft_ram0_write_data),
    .fft_ram1_read_en    (fft_ram1_read_en),
    .fft_ram1_read_addr  (fft_ram1_read_addr),
    .fft_ram1_write_en   (fft_ram1_write_en),
    .fft_ram1_write_addr (fft_ram1_write_addr),
    .fft_ram1_write_data (fft_ram1_write_data),
    .play_read_en        (play_read_en),
    .play_read_addr      (play_read_addr),
    .ram0_read_data      (bank_a_ram0_read_data),
    .ram1_read_data      (bank_a_ram1_read_data),
    .bist_en             (bist_en),
    .bist_write_en       (bank_bist_write_en),
    .bist_read_en        (bank_bist_read_en),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_mask           (bist_mask)
  );

  chan_bank_set u_bank_b (
    .clk                 (clk),
    .compute_role        (bank_b_compute),
    .bin_write_en        (bin_write_en),
    .bin_addr            (bin_addr),
    .bin_data            (bin_data),
    .fft_ram0_read_en    (fft_ram0_read_en),
    .fft_ram0_read_addr  (fft_ram0_read_addr),
    .fft_ram0_write_en   (fft_ram0_write_en),
    .fft_ram0_write_addr (fft_ram0_write_addr),
    .fft_ram0_write_data (fft_ram0_write_data),
    .fft_ram1_read_en    (fft_ram1_read_en),
    .fft_ram1_read_addr  (fft_ram1_read_addr),
    .fft_ram1_write_en   (fft_ram1_write_en),
    .fft_ram1_write_addr (fft_ram1_write_addr),
    .fft_ram1_write_data (fft_ram1_write_data),
    .play_read_en        (play_read_en),
    .play_read_addr      (play_read_addr),
    .ram0_read_data      (bank_b_ram0_read_data),
    .ram1_read_data      (bank_b_ram1_read_data),
    .bist_en             (bist_en),
    .bist_write_en       (bank_bist_write_en),
    .bist_read_en        (bank_bist_read_en),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_mask           (bist_mask)
  );

  // PLAYOUT
  logic [31:0] play_ram0_read_data;
  logic [31:0] play_ram1_read_data;
  logic [31:0] play_sample;
  logic        play_valid;

  assign play_ram0_read_data = bank_b_compute ? bank_a_ram0_read_data : bank_b_ram0_read_data;
  assign play_ram1_read_data = bank_b_compute ? bank_a_ram1_read_data : bank_b_ram1_read_data;

  chan_playout u_playout (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .run            (run),
    .cfg_guard      (guard),
    .tick           (tick),
    .boundary       (boundary),
    .symbol_start   (symbol_start),
    .play_read_en   (play_read_en),
    .play_read_addr (play_read_addr),
    .ram0_read_data (play_ram0_read_data),
    .ram1_read_data (play_ram1_read_data),
    .play_sample    (play_sample),
    .play_valid     (play_valid)
  );

  // RESAMPLER
  chan_resampler u_resampler (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .start       (start),
    .strobe      (strobe),
    .play_sample (play_sample),
    .play_valid  (play_valid),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid)
  );

endmodule
