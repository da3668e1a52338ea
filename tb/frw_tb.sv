// ==========================================================================
// frw_tb.sv  Self-checking top-level testbench for frw_top
// ==========================================================================

`timescale 1ns/1ps

module frw_tb;

  localparam int CORES       = 8;
  localparam int MAX_FRAMES  = 8;
  localparam int MAX_SB      = 64;
  localparam int MAX_JOBS    = 40;
  localparam int MAX_CONFIG  = 24;
  localparam int BLOCKS      = 384;
  localparam int SEAM_BLOCKS = 48;
  localparam int ERROR_LIMIT = 20;
  localparam int HANG_LIMIT  = 40000;

  // Seam deadline, and the age at which a core puts its seam ahead of pixels.
  // Only phases that keep the schedule with the output ready set deadline_kept:
  // elsewhere a core can wait with a pixel block for a slot while the output
  // or a lagging neighbour holds that slot, and its seam waits behind it.
  localparam int SEAM_DEADLINE = 700;
  localparam int SEAM_URGENT   = 300;

  localparam int OFFER_NONE   = 0;
  localparam int OFFER_PIXEL  = 1;
  localparam int OFFER_SEAM   = 2;
  localparam int OFFER_CONFIG = 3;
  localparam int OFFER_JUNK   = 4;

  localparam int ORDER_RASTER = 0;
  localparam int ORDER_UNITS  = 1;
  localparam int ORDER_RANDOM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  real               period_ns;
  logic              clk;
  logic              rst_n;
  logic [7:0]        core_valid;
  logic [7:0]        core_ready;
  logic [7:0][159:0] core_data;
  logic [7:0][15:0]  core_tag;
  logic              out_valid;
  logic              out_ready;
  logic [159:0]      out_data;
  logic [15:0]       out_tag;
  logic              scan_en;
  logic [33:0]       scan_in;
  logic [33:0]       scan_out;

  frw_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .core0_valid (core_valid[0]),
    .core0_ready (core_ready[0]),
    .core0_data  (core_data[0]),
    .core0_tag   (core_tag[0]),
    .core1_valid (core_valid[1]),
    .core1_ready (core_ready[1]),
    .core1_data  (core_data[1]),
    .core1_tag   (core_tag[1]),
    .core2_valid (core_valid[2]),
    .core2_ready (core_ready[2]),
    .core2_data  (core_data[2]),
    .core2_tag   (core_tag[2]),
    .core3_valid (core_valid[3]),
    .core3_ready (core_ready[3]),
    .core3_data  (core_data[3]),
    .core3_tag   (core_tag[3]),
    .core4_valid (core_valid[4]),
    .core4_ready (core_ready[4]),
    .core4_data  (core_data[4]),
    .core4_tag   (core_tag[4]),
    .core5_valid (core_valid[5]),
    .core5_ready (core_ready[5]),
    .core5_data  (core_data[5]),
    .core5_tag   (core_tag[5]),
    .core6_valid (core_valid[6]),
    .core6_ready (core_ready[6]),
    .core6_data  (core_data[6]),
    .core6_tag   (core_tag[6]),
    .core7_valid (core_valid[7]),
    .core7_ready (core_ready[7]),
    .core7_data  (core_data[7]),
    .core7_tag   (core_tag[7]),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name;
  bit      trace;
  int      seed;
  longint  cycle;
  int      errors;
  int      epoch;
  logic [63:0] random_state;

  // Frame table of the current phase
  int         frames;
  logic [7:0] frame_enable [MAX_FRAMES];
  int         frame_height [MAX_FRAMES];
  int         frame_width  [MAX_FRAMES][CORES];

  // Core behaviour of the current phase
  int  period      [CORES];
  longint start_at [CORES];
  bit  seam_first  [CORES];
  bit  chroma_first [CORES];
  int  seam_delay  [CORES];
  int  core_order  [CORES];
  int  order_mode;
  bit  seam_shuffle;
  bit  noise;
  int  junk_rate;
  int  ready_mode;
  int  ready_percent;
  bit  deadline_kept;
  bit  stall_free;
  bit  seam_paced;
  bit  config_after_drain;
  bit  first_access_all;

  // Superblocks of each core, in decode order
  int sb_total     [CORES];
  int sb_frame     [CORES][MAX_SB];
  int sb_index     [CORES][MAX_SB];
  int sb_row       [CORES][MAX_SB];
  int sb_lines     [CORES][MAX_SB];
  bit sb_first     [CORES][MAX_SB];
  bit sb_final     [CORES][MAX_SB];
  int sb_right_job [CORES][MAX_SB];
  int sb_left_job  [CORES][MAX_SB];
  int sb_seam_need [CORES][MAX_SB];
  int frame_base   [CORES][MAX_FRAMES];

  // Seam jobs of each core, one per tile row with a left neighbour
  int job_total     [CORES];
  int job_frame     [CORES][MAX_JOBS];
  int job_row       [CORES][MAX_JOBS];
  int job_own_sb    [CORES][MAX_JOBS];
  int job_target_sb [CORES][MAX_JOBS];

  // Configuration beats of each frame
  int config_count   [MAX_FRAMES];
  int config_address [MAX_FRAMES][MAX_CONFIG];
  int config_value   [MAX_FRAMES][MAX_CONFIG];

  // Core models
  bit     generate_on;
  bit     engine_on;
  bit     reset_offers;
  bit     lost_offer;
  bit     taken [CORES];
  int     core_count;
  int     offer_kind   [CORES];
  int     gen_sb       [CORES];
  int     gen_block    [CORES];
  int     gen_job      [CORES];
  int     gen_seam     [CORES];
  int     gen_config_frame;
  int     gen_config_index;
  int     config_done;
  longint last_pixel   [CORES];
  longint last_seam    [CORES];
  logic [9:0] block_order [CORES][BLOCKS];
  int     seam_order   [CORES][SEAM_BLOCKS];

  // Input monitor
  int         sent_sb       [CORES];
  int         jobs_done     [CORES];
  int         seam_count    [CORES];
  int         started_frame [CORES];
  logic [383:0] block_seen  [CORES];
  int         block_count   [CORES];
  longint     seam_accepted [CORES];
  longint     seam_begin    [CORES];
  logic [7:0] reg_enable;
  int         reg_height;
  int         reg_width     [CORES];
  longint     config_cycle;

  // Output monitor
  int     out_sb    [CORES];
  int     out_word  [CORES];
  bit     in_progress [CORES];
  int     previous_column;
  int     burst_column;
  int     burst_left;
  int     burst_plane;
  int     burst_line;
  bit     out_held;
  logic [159:0] held_data;
  logic [15:0]  held_tag;

  // Reset tracking: ready and valid must be low from reset_quiet_from to reset_quiet_to
  longint reset_quiet_from;
  longint reset_quiet_to;
  longint reset_first_access;
  bit     in_reset;

  // Figures
  longint words_out;
  longint first_word_cycle;
  longint last_word_cycle;
  longint stall_cycles;
  longint last_progress;
  longint last_block_cycle [CORES][MAX_SB];
  int     latency_max;
  int     latency_count;
  int     seam_span_max;
  int     seam_span_count;

  // ==========================================================================
  // Random numbers and sample values
  // ==========================================================================

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [9:0] mix(logic [63:0] key);
    logic [63:0] value;
    value = key ^ (key >> 31);
    value = value * 64'hFF51AFD7ED558CCD;
    value = value ^ (value >> 29);
    value = value * 64'hC4CEB9FE1A85EC53;
    value = value ^ (value >> 32);
    return value[9:0];
  endfunction

  function automatic logic [9:0] pixel_value(int frame, int column, int superblock, int plane,
                                            int x, int y);
    logic [63:0] key;
    key = {4'h1, epoch[9:0], frame[5:0], column[2:0], superblock[7:0], plane[1:0], x[5:0], y[5:0], 18'h0};
    return mix(key);
  endfunction

  function automatic logic [9:0] seam_value(int frame, int column, int row, int plane, int x, int y);
    logic [63:0] key;
    key = {4'h9, epoch[9:0], frame[5:0], column[2:0], row[7:0], plane[1:0], x[5:0], y[5:0], 18'h2AD3};
    return mix(key);
  endfunction

  // Value of one sample of superblock n of a column, as the compressor must see it
  function automatic logic [9:0] expected_sample(int column, int n, int plane, int x, int y);
    int job;
    job = sb_right_job[column][n];
    if (job >= 0 && x >= (plane == 0 ? 56 : 28))
      return seam_value(job_frame[column + 1][job], column, job_row[column + 1][job], plane, x, y);
    return pixel_value(sb_frame[column][n], column, sb_index[column][n], plane, x, y);
  endfunction

  // ==========================================================================
  // Phase preparation
  // ==========================================================================

  function automatic int rows_of(int frame);
    return (frame_height[frame] + 64) / 64;
  endfunction

  function automatic void clear_phase();
    frames = 0;
    for (int k = 0; k < core_count; k++) begin
      period[k]     = 10;
      start_at[k]   = 0;
      seam_first[k]   = 1'b0;
      chroma_first[k] = 1'b0;
      seam_delay[k]   = 0;
      core_order[k]   = -1;
    end
    order_mode    = ORDER_RASTER;
    seam_shuffle  = 1'b0;
    noise         = 1'b0;
    junk_rate     = 0;
    ready_mode    = READY_ALWAYS;
    ready_percent = 100;
    deadline_kept = 1'b0;
    stall_free    = 1'b0;
    seam_paced    = 1'b0;
    config_after_drain = 1'b0;
    first_access_all   = 1'b0;
  endfunction

  function automatic void add_frame(logic [7:0] enable, int height, int width);
    if (frames >= MAX_FRAMES)
      $fatal(1, "frame table full");
    frame_enable[frames] = enable;
    frame_height[frames] = height;
    for (int k = 0; k < core_count; k++)
      frame_width[frames][k] = width;
    frames++;
  endfunction

  // Builds every table of the phase from the frame table
  function automatic void prepare_phase();
    logic [7:0] enable_before;
    int         height_before;
    int         width_before [CORES];
    int         n;
    int         j;
    int         count;

    for (int k = 0; k < core_count; k++) begin
      sb_total[k]  = 0;
      job_total[k] = 0;
    end

    // Superblocks
    for (int f = 0; f < frames; f++) begin
      for (int k = 0; k < core_count; k++) begin
        frame_base[k][f] = sb_total[k];
        if (frame_enable[f][k]) begin
          for (int r = 0; r < rows_of(f); r++) begin
            for (int s = 0; s <= frame_width[f][k]; s++) begin
              n = sb_total[k];
              if (n >= MAX_SB)
                $fatal(1, "superblock table full");
              sb_frame[k][n]     = f;
              sb_index[k][n]     = r * (frame_width[f][k] + 1) + s;
              sb_row[k][n]       = r;
              sb_lines[k][n]     = (frame_height[f] + 1 - 64 * r) < 64 ? frame_height[f] + 1 - 64 * r : 64;
              sb_first[k][n]     = (r == 0 && s == 0);
              sb_final[k][n]     = (r == rows_of(f) - 1 && s == frame_width[f][k]);
              sb_right_job[k][n] = -1;
              sb_left_job[k][n]  = -1;
              sb_total[k]++;
            end
          end
        end
      end
    end

    // Seam jobs, one per row of each enabled pair
    for (int f = 0; f < frames; f++) begin
      for (int k = 1; k < core_count; k++) begin
        if (frame_enable[f][k] && frame_enable[f][k - 1]) begin
          for (int r = 0; r < rows_of(f); r++) begin
            j = job_total[k];
            if (j >= MAX_JOBS)
              $fatal(1, "seam job table full");
            job_frame[k][j]     = f;
            job_row[k][j]       = r;
            job_own_sb[k][j]    = frame_base[k][f] + r * (frame_width[f][k] + 1);
            job_target_sb[k][j] = frame_base[k - 1][f] + r * (frame_width[f][k - 1] + 1) + frame_width[f][k - 1];
            sb_left_job[k][job_own_sb[k][j]]          = j;
            sb_right_job[k - 1][job_target_sb[k][j]]  = j;
            job_total[k]++;
          end
        end
      end
    end

    // Seam ahead of reuse: jobs due before each superblock's first block
    for (int k = 0; k < core_count; k++) begin
      for (n = 0; n < sb_total[k]; n++) begin
        count = 0;
        for (j = 0; j < job_total[k]; j++)
          if (job_own_sb[k][j] <= n - 2)
            count++;
        sb_seam_need[k][n] = count;
      end
    end

    // Configuration beats: the registers that change, plus ignored writes
    enable_before = 8'hFF;
    height_before = 4319;
    for (int k = 0; k < core_count; k++)
      width_before[k] = 0;
    for (int f = 0; f < frames; f++) begin
      config_count[f] = 0;
      if (noise)
        add_config(f, 8'h02 + random_below(6), random_next());
      if (frame_enable[f] != enable_before || (noise && random_below(2) == 0))
        add_config(f, 8'h00, {random_next() & 32'hFF00, 24'h0, frame_enable[f]});
      if (frame_height[f] != height_before)
        add_config(f, 8'h01, frame_height[f] | (noise ? (random_next() & 32'hE000) : 0));
      for (int k = 0; k < core_count; k++)
        if (frame_width[f][k] != width_before[k])
          add_config(f, 8'h08 + k, frame_width[f][k] | (noise ? (random_next() & 32'hFFF0) : 0));
      if (noise)
        add_config(f, 8'h10 + random_below(200), random_next());
      enable_before = frame_enable[f];
      height_before = frame_height[f];
      for (int k = 0; k < core_count; k++)
        width_before[k] = frame_width[f][k];
    end
  endfunction

  function automatic void add_config(int frame, int address, int value);
    if (config_count[frame] >= MAX_CONFIG)
      $fatal(1, "configuration list full");
    config_address[frame][config_count[frame]] = address;
    config_value[frame][config_count[frame]]   = value & 32'hFFFF;
    config_count[frame]++;
  endfunction

  // Clears the core models and monitors for a new phase after reset
  function automatic void start_phase(longint first_edge);
    epoch++;
    prepare_phase();
    gen_config_frame = 0;
    gen_config_index = 0;
    config_done      = 0;
    reg_enable       = 8'hFF;
    reg_height       = 4319;
    config_cycle     = -1000;
    previous_column  = -1;
    burst_left       = 0;
    out_held         = 1'b0;
    for (int k = 0; k < core_count; k++) begin
      gen_sb[k]        = 0;
      gen_block[k]     = 0;
      gen_job[k]       = 0;
      gen_seam[k]      = 0;
      last_pixel[k]    = -1000;
      last_seam[k]     = -1000;
      sent_sb[k]       = 0;
      jobs_done[k]     = 0;
      seam_count[k]    = 0;
      started_frame[k] = -1;
      block_seen[k]    = '0;
      block_count[k]   = 0;
      seam_accepted[k] = -1000;
      seam_begin[k]    = -1000;
      reg_width[k]     = 0;
      out_sb[k]        = 0;
      out_word[k]      = 0;
      in_progress[k]   = 1'b0;
      start_at[k]      = start_at[k] + first_edge;
      make_seam_order(k);
      make_block_order(k);
    end
  endfunction

  // ==========================================================================
  // Block orders
  // ==========================================================================

  function automatic void make_block_order(int k);
    int i;
    int swap;
    int mode;
    logic [9:0] hold;
    i = 0;
    mode = core_order[k] >= 0 ? core_order[k] : order_mode;
    if (mode == ORDER_UNITS) begin
      // 16x16 coding units in Z order, each followed by its Cb and Cr blocks
      for (int unit = 0; unit < 16; unit++) begin
        int ux;
        int uy;
        ux = (unit & 1) | ((unit >> 1) & 2);
        uy = ((unit >> 1) & 1) | ((unit >> 2) & 2);
        for (int by = 0; by < 4; by++)
          for (int bx = 0; bx < 4; bx++) begin
            block_order[k][i] = {2'd0, 4'(uy * 4 + by), 4'(ux * 4 + bx)};
            i++;
          end
        for (int plane = 1; plane < 3; plane++)
          for (int by = 0; by < 2; by++)
            for (int bx = 0; bx < 2; bx++) begin
              block_order[k][i] = {2'(plane), 4'(uy * 2 + by), 4'(ux * 2 + bx)};
              i++;
            end
      end
    end else begin
      for (int plane = 0; plane < 3; plane++)
        for (int by = 0; by < (plane == 0 ? 16 : 8); by++)
          for (int bx = 0; bx < (plane == 0 ? 16 : 8); bx++) begin
            block_order[k][i] = {2'(plane), 4'(by), 4'(bx)};
            i++;
          end
      if (mode == ORDER_RANDOM)
        for (i = BLOCKS - 1; i > 0; i--) begin
          swap = random_below(i + 1);
          hold = block_order[k][i];
          block_order[k][i] = block_order[k][swap];
          block_order[k][swap] = hold;
        end
    end
  endfunction

  function automatic void make_seam_order(int k);
    int swap;
    int hold;
    for (int b = 0; b < SEAM_BLOCKS; b++)
      seam_order[k][b] = chroma_first[k] ? (b + 32) % SEAM_BLOCKS : b;
    if (seam_shuffle)
      for (int b = SEAM_BLOCKS - 1; b > 0; b--) begin
        swap = random_below(b + 1);
        hold = seam_order[k][b];
        seam_order[k][b] = seam_order[k][swap];
        seam_order[k][swap] = hold;
      end
  endfunction

  // ==========================================================================
  // Beats offered by the core models
  // ==========================================================================

  function automatic logic [1:0] plane_code(int plane);
    if (plane == 2 && noise && random_below(2) == 0)
      return 2'd3;
    return 2'(plane);
  endfunction

  task automatic offer_pixel(int k);
    int n;
    int plane;
    int bx;
    int by;
    logic [159:0] data;
    logic         last;
    n     = gen_sb[k];
    plane = block_order[k][gen_block[k]][9:8];
    by    = block_order[k][gen_block[k]][7:4];
    bx    = block_order[k][gen_block[k]][3:0];
    last  = (gen_block[k] == BLOCKS - 1);
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++)
        data[40 * j + 10 * i +: 10] = pixel_value(sb_frame[k][n], k, sb_index[k][n], plane,
                                                  4 * bx + i, 4 * by + j);
    core_data[k]  = data;
    core_tag[k]   = {2'b00, plane_code(plane), 4'(bx), 4'(by), last, 3'(sb_row[k][n])};
    core_valid[k] = 1'b1;
    offer_kind[k] = OFFER_PIXEL;
  endtask

  task automatic offer_seam(int k);
    int j;
    int b;
    int plane;
    int line;
    int target;
    logic [159:0] data;
    logic [5:0]   line_field;
    logic [1:0]   spare;
    j      = gen_job[k];
    b      = seam_order[k][gen_seam[k]];
    target = k - 1;
    data   = '0;
    if (b < 32) begin
      plane = 0;
      line  = 2 * b;
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < 8; i++)
          data[80 * r + 10 * i +: 10] = seam_value(job_frame[k][j], target, job_row[k][j], 0,
                                                   56 + i, line + r);
    end else begin
      plane = (b < 40) ? 1 : 2;
      line  = 4 * ((b - 32) % 8);
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 4; i++)
          data[40 * r + 10 * i +: 10] = seam_value(job_frame[k][j], target, job_row[k][j], plane,
                                                   28 + i, line + r);
    end
    line_field = 6'(line);
    spare      = 2'b00;
    if (noise) begin
      line_field = line_field | 6'(random_below(plane == 0 ? 2 : 4));
      spare      = 2'(random_below(4));
    end
    core_data[k]  = data;
    core_tag[k]   = {2'b01, plane_code(plane), line_field, spare,
                      gen_seam[k] == SEAM_BLOCKS - 1, 3'(job_row[k][j])};
    core_valid[k] = 1'b1;
    offer_kind[k] = OFFER_SEAM;
  endtask

  task automatic offer_config(int k, int address, int value);
    logic [159:0] data;
    for (int w = 0; w < 5; w++)
      data[32 * w +: 32] = noise ? random_next() : 32'h0;
    data[23:16] = 8'(address);
    data[15:0]  = 16'(value);
    core_data[k]  = data;
    core_tag[k]   = {1'b1, noise ? 1'(random_below(2)) : 1'b0, noise ? 14'(random_next()) : 14'h0};
    core_valid[k] = 1'b1;
    offer_kind[k] = (k == 0) ? OFFER_CONFIG : OFFER_JUNK;
  endtask

  task automatic offer_none(int k);
    core_valid[k] = 1'b0;
    offer_kind[k] = OFFER_NONE;
  endtask

  // Configuration window: every core enabled in the previous frame has started
  // it, or with config_after_drain every word of the previous frames is out
  function automatic bit window_open(int frame);
    if (frame == 0)
      return 1'b1;
    for (int k = 0; k < core_count; k++) begin
      if (frame_enable[frame - 1][k] && started_frame[k] < frame - 1)
        return 1'b0;
      if (config_after_drain && out_sb[k] < frame_base[k][frame])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit pixel_allowed(int k, longint at_edge);
    int n;
    n = gen_sb[k];
    if (n >= sb_total[k] || at_edge < start_at[k] || at_edge < last_pixel[k] + period[k])
      return 1'b0;
    if (gen_block[k] == 0) begin
      if (config_done <= sb_frame[k][n])
        return 1'b0;
      if (jobs_done[k] < sb_seam_need[k][n])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit seam_allowed(int k, longint at_edge);
    int j;
    j = gen_job[k];
    if (k == 0 || j >= job_total[k] || at_edge < start_at[k] || at_edge < last_seam[k] + 4)
      return 1'b0;
    if (sent_sb[k] <= job_own_sb[k][j] || sent_sb[k - 1] <= job_target_sb[k][j])
      return 1'b0;
    return at_edge >= seam_due(k) + seam_delay[k];
  endfunction

  // Cycle from which the current seam job may be sent: both superblocks beside it are in
  function automatic longint seam_due(int k);
    int j;
    longint own;
    longint left;
    j    = gen_job[k];
    own  = last_block_cycle[k][job_own_sb[k][j]];
    left = last_block_cycle[k - 1][job_target_sb[k][j]];
    return own > left ? own : left;
  endfunction

  task automatic choose_offer(int k);
    longint at_edge;
    bit pixel_ok;
    bit seam_ok;
    at_edge = cycle;

    // Empty configuration lists close at once
    if (k == 0)
      while (gen_config_frame < frames && config_count[gen_config_frame] == 0
             && window_open(gen_config_frame)) begin
        gen_config_frame++;
        config_done = gen_config_frame;
      end

    if (k == 0 && gen_config_frame < frames && window_open(gen_config_frame)) begin
      offer_config(0, config_address[gen_config_frame][gen_config_index],
                   config_value[gen_config_frame][gen_config_index]);
    end else begin
      pixel_ok = pixel_allowed(k, at_edge);
      seam_ok  = seam_allowed(k, at_edge);
      if (seam_ok && (seam_first[k] || !pixel_ok || (deadline_kept && at_edge - seam_due(k) > SEAM_URGENT)))
        offer_seam(k);
      else if (pixel_ok)
        offer_pixel(k);
      else if (k != 0 && junk_rate != 0 && at_edge >= start_at[k] && random_below(junk_rate) == 0)
        offer_config(k, random_below(16), random_next());
      else
        offer_none(k);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Input beats, checked against the rules that a core keeps
  task automatic accept_input(int k);
    logic [15:0]  tag;
    logic [159:0] data;
    int kind;
    int plane;
    int bx;
    int by;
    int index;
    int n;
    int j;
    int newest;
    tag  = core_tag[k];
    data = core_data[k];
    kind = tag[15:14];
    last_progress  = cycle;
    if (trace)
      $display("T IN %0d %0d %04x %040x", cycle, k, tag, data);

    if (kind >= 2) begin
      if (k == 0) begin
        config_cycle = cycle;
        // Rule 6: every core enabled in the newest frame has started it
        newest = -1;
        for (int c = 0; c < core_count; c++)
          if (started_frame[c] > newest)
            newest = started_frame[c];
        if (newest >= 0)
          for (int c = 0; c < core_count; c++)
            if (frame_enable[newest][c] && started_frame[c] < newest)
              fail($sformatf("rule 6: configuration beat before core %0d started frame %0d", c, newest));
        case (data[23:16])
          8'h00: reg_enable = data[7:0];
          8'h01: reg_height = data[12:0];
          8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: reg_width[data[18:16]] = data[3:0];
          default: ;
        endcase
      end
      if (offer_kind[k] == OFFER_CONFIG) begin
        gen_config_index++;
        if (gen_config_index == config_count[gen_config_frame]) begin
          gen_config_index = 0;
          gen_config_frame++;
          config_done = gen_config_frame;
        end
      end
    end else if (kind == 0) begin
      n     = gen_sb[k];
      plane = tag[13:12] == 2'd3 ? 2 : tag[13:12];
      bx    = tag[11:8];
      by    = tag[7:4];
      index = plane == 0 ? by * 16 + bx : 256 + (plane - 1) * 64 + by * 8 + bx;
      if (offer_kind[k] != OFFER_PIXEL)
        fail($sformatf("core %0d: pixel block accepted that was not offered", k));
      if (block_count[k] == 0) begin
        // Rule 5: the core's own left seam of superblock n-2 has been sent
        if (jobs_done[k] < sb_seam_need[k][n])
          fail($sformatf("rule 5: core %0d superblock %0d before its left seam of superblock %0d", k, n, n - 2));
        if (sb_index[k][n] == 0) begin
          // Rule 6 and 7: the column loads what the frame table asks for
          if (reg_enable !== frame_enable[sb_frame[k][n]] || reg_height != frame_height[sb_frame[k][n]]
              || reg_width[k] != frame_width[sb_frame[k][n]][k])
            fail($sformatf("rule 6: core %0d starts frame %0d before its configuration", k, sb_frame[k][n]));
          if (!reg_enable[k])
            fail($sformatf("rule 7: core %0d sends while disabled", k));
          if (config_after_drain && (k == 0 || k == CORES - 1) && cycle != config_cycle + 1)
            fail($sformatf("core %0d: first block of frame %0d accepted %0d cycles after the last register write, not 1",
                           k, sb_frame[k][n], cycle - config_cycle));
          started_frame[k] = sb_frame[k][n];
        end
      end
      // Rule 1: every block once, in its superblock, last one flagged
      if ((plane == 0 && (bx > 15 || by > 15)) || (plane != 0 && (bx > 7 || by > 7)) || block_seen[k][index])
        fail($sformatf("rule 1: core %0d block %0d,%0d,%0d repeated or outside its plane", k, plane, bx, by));
      if (tag[2:0] != 3'(sb_row[k][n]))
        fail($sformatf("rule 1: core %0d row tag %0d for row %0d", k, tag[2:0], sb_row[k][n]));
      if (tag[3] != (block_count[k] == BLOCKS - 1))
        fail($sformatf("rule 1: core %0d last flag on block %0d", k, block_count[k]));
      block_seen[k][index] = 1'b1;
      block_count[k]++;
      last_pixel[k] = cycle;
      gen_block[k]++;
      if (block_count[k] == BLOCKS) begin
        last_block_cycle[k][n] = cycle;
        block_count[k] = 0;
        block_seen[k]  = '0;
        gen_block[k]   = 0;
        gen_sb[k]++;
        sent_sb[k]++;
        if ((core_order[k] >= 0 ? core_order[k] : order_mode) == ORDER_RANDOM)
          make_block_order(k);
      end
    end else begin
      j = gen_job[k];
      if (offer_kind[k] != OFFER_SEAM)
        fail($sformatf("core %0d: seam block accepted that was not offered", k));
      // Rule 3: one seam block in any four cycles
      if (cycle - seam_accepted[k] < 4)
        fail($sformatf("rule 3: core %0d seam blocks %0d cycles apart", k, cycle - seam_accepted[k]));
      // Rule 4: both superblocks beside the seam are sent
      if (sent_sb[k] <= job_own_sb[k][j] || sent_sb[k - 1] <= job_target_sb[k][j])
        fail($sformatf("rule 4: core %0d seam of row %0d too early", k, job_row[k][j]));
      // Rules 4 and 9: seams in decode order, last block flagged
      if (tag[2:0] != 3'(job_row[k][j]) || tag[3] != (seam_count[k] == SEAM_BLOCKS - 1))
        fail($sformatf("rule 9: core %0d seam tag %04x out of order", k, tag));
      // Rule 8: the last seam block within the deadline
      if (deadline_kept && seam_count[k] == SEAM_BLOCKS - 1 && cycle - seam_due(k) > SEAM_DEADLINE)
        fail($sformatf("rule 8: core %0d seam of row %0d done %0d cycles after its superblocks", k,
                       job_row[k][j], cycle - seam_due(k)));
      if (seam_count[k] == 0)
        seam_begin[k] = cycle;
      seam_accepted[k] = cycle;
      last_seam[k]     = cycle;
      seam_count[k]++;
      gen_seam[k]++;
      if (seam_count[k] == SEAM_BLOCKS) begin
        // A seam offered at the pacing limit is taken at it, block after block
        if (seam_paced) begin
          if (cycle - seam_begin[k] != 4 * (SEAM_BLOCKS - 1))
            fail($sformatf("core %0d: seam of row %0d took %0d cycles at the pacing limit, not %0d", k,
                           job_row[k][j], cycle - seam_begin[k], 4 * (SEAM_BLOCKS - 1)));
          if (cycle - seam_begin[k] > seam_span_max)
            seam_span_max = int'(cycle - seam_begin[k]);
          seam_span_count++;
        end
        seam_count[k] = 0;
        gen_seam[k]   = 0;
        gen_job[k]++;
        jobs_done[k]++;
        make_seam_order(k);
      end
    end
  endtask

  // Output words, checked against what the cores sent
  task automatic accept_output();
    int column;
    int n;
    int w;
    int lines;
    int chroma;
    int total;
    int plane;
    int line;
    int word;
    int job;
    logic [15:0]  want_tag;
    logic [159:0] want_data;

    last_progress = cycle;
    if (trace)
      $display("T OUT %0d %04x %040x", cycle, out_tag, out_data);
    if (words_out == 0)
      first_word_cycle = cycle;
    last_word_cycle = cycle;
    words_out++;

    column = out_tag[12:10];
    n      = out_sb[column];
    if (n >= sent_sb[column]) begin
      fail($sformatf("column %0d: word %04x with no complete superblock behind it", column, out_tag));
      return;
    end
    w      = out_word[column];
    lines  = sb_lines[column][n];
    chroma = (lines + 1) / 2;
    total  = 4 * lines + 4 * chroma;
    if (w < 4 * lines) begin
      plane = 0;
      line  = w / 4;
      word  = w % 4;
    end else begin
      plane = 1 + (w - 4 * lines) / (2 * chroma);
      line  = ((w - 4 * lines) % (2 * chroma)) / 2;
      word  = w % 2;
    end

    // Release waits for both seams
    if (w == 0) begin
      job = sb_right_job[column][n];
      if (job >= 0 && jobs_done[column + 1] <= job)
        fail($sformatf("column %0d: superblock %0d released before its right seam", column, n));
      job = sb_left_job[column][n];
      if (job >= 0 && jobs_done[column] <= job)
        fail($sformatf("column %0d: superblock %0d released before its left seam", column, n));
      if (latency_count >= 0 && out_held == 1'b0) begin
        if (cycle - last_block_cycle[column][n] > latency_max)
          latency_max = int'(cycle - last_block_cycle[column][n]);
        latency_count++;
      end
    end

    want_tag = {sb_final[column][n] && w == total - 1, sb_first[column][n] && w == 0, w == total - 1,
                3'(column), 2'(plane), 6'(line), 2'(word)};
    for (int i = 0; i < 16; i++)
      want_data[10 * i +: 10] = expected_sample(column, n, plane, 16 * word + i, line);
    if (out_tag !== want_tag)
      fail($sformatf("column %0d superblock %0d word %0d: tag expected %04x seen %04x",
                     column, n, w, want_tag, out_tag));
    if (out_data !== want_data)
      fail($sformatf("column %0d superblock %0d word %0d: data expected %040x seen %040x",
                     column, n, w, want_data, out_data));

    // One burst at a time, round-robin across columns
    if (burst_left > 0) begin
      if (column != burst_column || plane != burst_plane || line != burst_line)
        fail($sformatf("column %0d word inside the burst of column %0d", column, burst_column));
      burst_left--;
    end else begin
      if (word != 0)
        fail($sformatf("column %0d: burst starts at word %0d", column, word));
      // A column part-way through a superblock is ready at every grant
      if (previous_column >= 0) begin
        int skipped;
        int span;
        int distance;
        skipped = -1;
        span    = (column - previous_column + CORES) % CORES;
        if (span == 0)
          span = CORES;
        for (int c = 0; c < core_count; c++) begin
          distance = (c - previous_column + CORES) % CORES;
          if (skipped < 0 && c != column && in_progress[c] && distance > 0 && distance < span)
            skipped = c;
        end
        if (skipped >= 0)
          fail($sformatf("round-robin: column %0d (plane %0d line %0d) served after column %0d while column %0d waited part-way through superblock %0d",
                         column, plane, line, previous_column, skipped, out_sb[skipped]));
      end
      previous_column = column;
      burst_column    = column;
      burst_plane     = plane;
      burst_line      = line;
      burst_left      = (plane == 0 ? 4 : 2) - 1;
      in_progress[column] = 1'b1;
    end

    out_word[column]++;
    if (out_word[column] == total) begin
      out_word[column]    = 0;
      out_sb[column]++;
      in_progress[column] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Seam credit probes
  // ==========================================================================

  // Only the build of scripts/run_bench.sh defines FRW_SEAM_PROBE. The bench
  // that sign-off runs on netlists may not reach into dut, and a netlist has
  // no u_seam_tx to reach.
`ifdef FRW_SEAM_PROBE
  int         forwarder_limit   [CORES];
  int         forwarder_credits [CORES];
  logic [7:0] forwarder_held;
  logic [7:0] forwarder_blocked;
  int         credits_out_most  [CORES];

  assign forwarder_limit[0] = dut.u_slice_0.u_seam_tx.CREDITS;
  assign forwarder_limit[1] = dut.u_slice_1.u_seam_tx.CREDITS;
  assign forwarder_limit[2] = dut.u_slice_2.u_seam_tx.CREDITS;
  assign forwarder_limit[3] = dut.u_slice_3.u_seam_tx.CREDITS;
  assign forwarder_limit[4] = dut.u_slice_4.u_seam_tx.CREDITS;
  assign forwarder_limit[5] = dut.u_slice_5.u_seam_tx.CREDITS;
  assign forwarder_limit[6] = dut.u_slice_6.u_seam_tx.CREDITS;
  assign forwarder_limit[7] = dut.u_slice_7.u_seam_tx.CREDITS;

  assign forwarder_credits[0] = int'(dut.u_slice_0.u_seam_tx.credits);
  assign forwarder_credits[1] = int'(dut.u_slice_1.u_seam_tx.credits);
  assign forwarder_credits[2] = int'(dut.u_slice_2.u_seam_tx.credits);
  assign forwarder_credits[3] = int'(dut.u_slice_3.u_seam_tx.credits);
  assign forwarder_credits[4] = int'(dut.u_slice_4.u_seam_tx.credits);
  assign forwarder_credits[5] = int'(dut.u_slice_5.u_seam_tx.credits);
  assign forwarder_credits[6] = int'(dut.u_slice_6.u_seam_tx.credits);
  assign forwarder_credits[7] = int'(dut.u_slice_7.u_seam_tx.credits);

  assign forwarder_held[0] = dut.u_slice_0.u_seam_tx.held_valid;
  assign forwarder_held[1] = dut.u_slice_1.u_seam_tx.held_valid;
  assign forwarder_held[2] = dut.u_slice_2.u_seam_tx.held_valid;
  assign forwarder_held[3] = dut.u_slice_3.u_seam_tx.held_valid;
  assign forwarder_held[4] = dut.u_slice_4.u_seam_tx.held_valid;
  assign forwarder_held[5] = dut.u_slice_5.u_seam_tx.held_valid;
  assign forwarder_held[6] = dut.u_slice_6.u_seam_tx.held_valid;
  assign forwarder_held[7] = dut.u_slice_7.u_seam_tx.held_valid;

  // One error for each time a forwarder runs dry with a beat in hand
  task automatic check_seam_credits();
    bit blocked;
    for (int k = 0; k < core_count; k++) begin
      if (forwarder_limit[k] - forwarder_credits[k] > credits_out_most[k])
        credits_out_most[k] = forwarder_limit[k] - forwarder_credits[k];
      blocked = forwarder_held[k] === 1'b1 && forwarder_credits[k] == 0;
      if (blocked && !forwarder_blocked[k] && stall_free)
        fail($sformatf("slice %0d: seam forwarder holds a beat with none of its %0d credits left",
                       k, forwarder_limit[k]));
      forwarder_blocked[k] = blocked;
    end
  endtask
`endif

  // ==========================================================================
  // Clock step: next offers, then the handshakes they meet
  // ==========================================================================

  // Inputs change and handshakes are judged at the falling edge, half a
  // cycle away from the edge where the block samples them. The test sequence
  // waits for each step, so its own changes land before the next rising edge.
  event stepped;

  always @(negedge clk) begin
    if (engine_on)
      engine_step();
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic engine_step();
    bit stalled;
    cycle++;

    // Next offers; a beat taken at the last rising edge is replaced, others held
    if (reset_offers) begin
      for (int k = 0; k < core_count; k++)
        offer_none(k);
      if (generate_on)
        for (int k = 1; k < core_count; k++) begin
          offer_config(k, random_below(16), random_next());
          offer_kind[k] = OFFER_JUNK;
        end
      reset_offers = 1'b0;
    end
    for (int k = 0; k < core_count; k++)
      if (!core_valid[k] || taken[k])
        if (generate_on)
          choose_offer(k);
        else
          offer_none(k);
    if (lost_offer) begin
      offer_config(0, 8'h0D, 2);
      offer_kind[0] = OFFER_JUNK;
      lost_offer    = 1'b0;
    end
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_RANDOM: out_ready = random_below(100) < ready_percent;
      default:      out_ready = ((cycle / 64) % 3 != 0) || random_below(100) < ready_percent;
    endcase

    // Handshakes that the coming rising edge samples
    for (int k = 0; k < core_count; k++)
      taken[k] = 1'b0;
    if (cycle >= reset_quiet_from && cycle <= reset_quiet_to) begin
      if (core_ready !== 8'h00 || out_valid !== 1'b0)
        fail($sformatf("ready %02x or out_valid %b high inside reset", core_ready, out_valid));
    end else if (!in_reset) begin
      if ($isunknown(core_ready) || $isunknown(out_valid))
        fail($sformatf("unknown handshake: ready %02x out_valid %b", core_ready, out_valid));
      if (cycle == reset_first_access) begin
        if (first_access_all && core_valid !== 8'hFF)
          fail($sformatf("bench: cores %02x offer nothing in the first cycle after reset", ~core_valid));
        for (int k = 0; k < core_count; k++)
          if (core_valid[k] && !core_ready[k])
            fail($sformatf("core %0d not accepted in the first cycle after reset", k));
      end

      // Output port holds its word until taken
      if (out_held && rst_n && (out_valid !== 1'b1 || out_data !== held_data || out_tag !== held_tag))
        fail("output word changed or withdrawn before it was taken");

      for (int k = 0; k < core_count; k++)
        if (core_valid[k] && core_ready[k]) begin
          taken[k] = 1'b1;
          accept_input(k);
        end
      if (out_valid && out_ready)
        accept_output();

      out_held  = out_valid && !out_ready;
      held_data = out_data;
      held_tag  = out_tag;

      stalled = 1'b0;
      for (int k = 0; k < core_count; k++)
        if (core_valid[k] && !core_ready[k]) begin
          stalled = 1'b1;
          if (stall_free)
            fail($sformatf("core %0d: %s block held with ready low, on the schedule with the output ready",
                           k, offer_kind[k] == OFFER_SEAM ? "seam" : "pixel"));
        end
      if (stalled)
        stall_cycles++;
`ifdef FRW_SEAM_PROBE
      check_seam_credits();
`endif
    end

    if (cycle - last_progress > HANG_LIMIT && !phase_done()) begin
      fail("no transfer for too long: the block or the bench hangs");
      report_state();
      finish_run();
    end
    if (errors > ERROR_LIMIT * 4)
      finish_run();
  endtask

  function automatic bit phase_done();
    if (gen_config_frame < frames)
      return 1'b0;
    for (int k = 0; k < core_count; k++)
      if (sent_sb[k] < sb_total[k] || jobs_done[k] < job_total[k] || out_sb[k] < sb_total[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_state();
    for (int k = 0; k < core_count; k++)
      $display("  core %0d: valid %b ready %b kind %0d sent %0d/%0d blocks %0d seams %0d/%0d released %0d word %0d",
               k, core_valid[k], core_ready[k], offer_kind[k], sent_sb[k], sb_total[k], block_count[k],
               jobs_done[k], job_total[k], out_sb[k], out_word[k]);
    $display("  configuration frame %0d of %0d, out_valid %b out_ready %b", gen_config_frame, frames,
             out_valid, out_ready);
  endtask

  // ==========================================================================
  // Reset and phases
  // ==========================================================================

  // Asserts rst_n at this edge for low cycles, sets up the named phase inside
  // the reset and releases it. The internal reset takes effect on the fourth
  // edge after the pin falls. A reset at the two-cycle minimum has risen at the
  // pin before then, so the monitors stop one edge early, on the edge whose
  // transfers the reset loses, and the phase begins after it. With keep set,
  // the cores offer beats through the reset. With lost at 1 to 3, core 0 offers
  // a register write sampled that many edges after the pin falls (3 is the edge
  // where the internal reset takes effect), so it is lost with the reset and
  // must have no effect.
  task automatic begin_phase(string name, int low, bit keep, int lost);
    longint asserted;
    if (low < 2)
      $fatal(1, "reset of %0d cycles, below the minimum of 2", low);
    rst_n = 1'b0;
    if (trace)
      $display("T ASSERT %0d", cycle);
    asserted           = cycle;
    reset_quiet_from   = asserted + 4;
    reset_quiet_to     = asserted + low + 3;
    reset_first_access = asserted + low + 4;
    for (int i = 1; i <= 3; i++) begin
      lost_offer = (lost == i);
      if (i > low)
        in_reset = 1'b1;
      step();
      if (i == low)
        rst_n = 1'b1;
    end

    in_reset = 1'b1;
    configure(name);
    start_phase(asserted + low + 4);
    reset_offers = 1'b1;
    generate_on  = keep;
    while (cycle < asserted + low)
      step();

    rst_n = 1'b1;
    if (trace)
      $display("T RELEASE %0d", cycle);
    generate_on = 1'b1;
    while (cycle < asserted + low + 3)
      step();
    in_reset      = 1'b0;
    last_progress = cycle;
  endtask

  task automatic run_phase(string name);
    longint begin_cycle;
    longint begin_stalls;
    begin_cycle  = cycle;
    begin_stalls = stall_cycles;
    while (!phase_done())
      step();
    repeat (60) begin
      step();
      if (out_valid)
        fail("output word after every expected word was seen");
    end
    if (trace)
      $display("T DRAINED %0d", cycle);
    $display("phase %-26s %6d cycles, %6d stall cycles, %0d errors so far", name, cycle - begin_cycle,
             stall_cycles - begin_stalls, errors);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic configure(string name);
    int count;
    clear_phase();

    // Sustained workload: eight cores, W of 1, one block every 10 cycles
    if (name == "workload") begin
      order_mode    = ORDER_UNITS;
      deadline_kept = 1'b1;
      stall_free    = 1'b1;
      for (int f = 0; f < 3; f++)
        add_frame(8'hFF, 127, 0);

    // Random out_ready with mixed tile widths and block orders
    end else if (name == "backpressure_random") begin
      order_mode    = ORDER_RANDOM;
      seam_shuffle  = 1'b1;
      ready_mode    = READY_RANDOM;
      ready_percent = 45;
      add_frame(8'hFF, 63, 0);
      frame_width[0][2] = 1;
      frame_width[0][5] = 2;
      add_frame(8'hFF, 100, 0);
      for (int k = 0; k < core_count; k++)
        period[k] = 2 + k % 3;
    end else if (name == "backpressure_bursts") begin
      order_mode    = ORDER_UNITS;
      ready_mode    = READY_BURSTS;
      ready_percent = 20;
      add_frame(8'hFF, 127, 0);
      for (int k = 0; k < core_count; k++)
        period[k] = 1;

    // Columns with no neighbour enabled, one at a time on an idle output
    end else if (name == "latency") begin
      add_frame(8'b0010_0101, 63, 0);
      for (int k = 0; k < core_count; k++)
        period[k] = 1;
      start_at[2] = 3000;
      start_at[5] = 6000;

    // Traffic that a reset will cut
    end else if (name == "reset_traffic") begin
      order_mode    = random_below(2) ? ORDER_RANDOM : ORDER_UNITS;
      ready_mode    = READY_RANDOM;
      ready_percent = 70;
      noise         = 1'b1;
      junk_rate     = 40;
      add_frame(8'hFF, 63, 0);
      add_frame(8'hFF, 127, 1);
      for (int k = 0; k < core_count; k++)
        period[k] = 1 + k % 2;
    end else if (name == "reset_plain") begin
      noise = 1'b1;
      add_frame(8'hFF, 63, 0);
    end else if (name == "reset_held_configuration") begin
      add_frame(8'b1111_0111, 40, 2);
      add_frame(8'hFF, 63, 0);

    // Columns 0 and 1 with two superblock rows, cut by the next reset while
    // core 1 sends the seam of row 1
    end else if (name == "reset_seam_traffic") begin
      for (int k = 0; k < core_count; k++) begin
        period[k]     = 1;
        seam_first[k] = 1'b1;
      end
      add_frame(8'b0000_0011, 127, 0);

    // Reset at the two-cycle minimum. Every core holds a beat through it, core 0
    // the frame height, so that all eight are taken in the first cycle after
    // it and the frame depends on the first one.
    end else if (name == "reset_minimum") begin
      first_access_all = 1'b1;
      add_frame(8'hFF, 63, 0);

    // R1: gather evictions and seam merges against back-to-back bursts
    end else if (name == "collisions") begin
      order_mode   = ORDER_RANDOM;
      seam_shuffle = 1'b1;
      for (int k = 0; k < core_count; k++) begin
        period[k]     = 1;
        seam_first[k] = 1'b1;
      end
      add_frame(8'hFF, 127, 0);

    // R2: coding units with interleaved chroma, every last superblock released
    end else if (name == "coding_units") begin
      order_mode = ORDER_UNITS;
      for (int k = 0; k < core_count; k++)
        period[k] = 2;
      add_frame(8'hFF, 63, 0);
      add_frame(8'hFF, 63, 0);

    // R2: flushes against the reader. Columns 2 and 5 have no neighbour, so
    // core done alone raises sb_ready, and they share the output, so a slot
    // is still being read while the other slot flushes. Each flush ends with
    // half-filled chroma strips right behind full luma strips. The last
    // masked write waits in its merge for the write-back ahead of it and for
    // a reader cycle, and is still there after the gather reports the flush.
    end else if (name == "flush_reads") begin
      order_mode = ORDER_UNITS;
      for (int k = 0; k < core_count; k++)
        period[k] = 1;
      add_frame(8'b0010_0100, 63, 3);

    // R8: disabled inner columns
    end else if (name == "disabled_inner") begin
      order_mode = ORDER_UNITS;
      noise      = 1'b1;
      junk_rate  = 60;
      for (int k = 0; k < core_count; k++)
        period[k] = 1 + k % 3;
      add_frame(8'b1110_1111, 127, 0);
      add_frame(8'b1011_1011, 63, 0);

    // R6 and R10: tile widths change between frames while columns lag
    end else if (name == "widths_lagging") begin
      order_mode = ORDER_UNITS;
      noise      = 1'b1;
      for (int k = 0; k < core_count; k++) begin
        period[k]   = 1;
        start_at[k] = k * 500;
      end
      add_frame(8'hFF, 63, 2);
      add_frame(8'hFF, 63, 1);
      for (int k = 0; k < core_count; k++)
        frame_width[1][k] = (k * 5) % 3;
      add_frame(8'hFF, 127, 0);
      frame_width[2][3] = 2;
      frame_width[2][4] = 1;

    // Wide tiles whose interior superblocks need no seam
    end else if (name == "wide_tiles") begin
      order_mode   = ORDER_RANDOM;
      seam_shuffle = 1'b1;
      for (int k = 0; k < core_count; k++)
        period[k] = 1;
      add_frame(8'b0111_1111, 63, 3);

    // R11: short last rows, heights that change while the old frame is read
    end else if (name == "heights") begin
      order_mode    = ORDER_UNITS;
      ready_mode    = READY_RANDOM;
      ready_percent = 35;
      for (int k = 0; k < core_count; k++)
        period[k] = 1;
      add_frame(8'hFF, 95, 0);
      add_frame(8'hFF, 99, 0);
      add_frame(8'hFF, 40, 0);
      add_frame(8'hFF, 0, 0);
      add_frame(8'hFF, 130, 0);
      add_frame(8'hFF, 33, 0);
    end else if (name == "heights_narrow") begin
      order_mode = ORDER_RANDOM;
      for (int k = 0; k < core_count; k++)
        period[k] = 1;
      add_frame(8'b1100_1111, 1, 1);
      add_frame(8'b1100_1111, 62, 0);
      add_frame(8'b1100_1111, 65, 0);

    // Cores running several superblocks ahead of the schedule
    end else if (name == "early_cores") begin
      order_mode = ORDER_UNITS;
      for (int k = 0; k < core_count; k++)
        period[k] = 8;
      period[0]   = 1;
      period[3]   = 1;
      start_at[6] = 6000;
      add_frame(8'hFF, 191, 0);
      add_frame(8'hFF, 127, 0);

    // Cores 0 and 7 wait at each frame boundary until the output is drained,
    // so that their first blocks follow the last register write at once. The
    // last writes are the frame height and then the tile width of column 7.
    end else if (name == "config_edge") begin
      config_after_drain = 1'b1;
      for (int k = 0; k < core_count; k++)
        period[k] = 1;
      add_frame(8'b1000_0001, 63, 0);
      add_frame(8'b1000_0001, 100, 0);
      add_frame(8'b1000_0001, 63, 0);
      frame_width[2][0] = 1;
      frame_width[2][7] = 2;

    // Columns disabled and enabled again between frames
    end else if (name == "enable_changes") begin
      order_mode = ORDER_RANDOM;
      noise      = 1'b1;
      for (int k = 0; k < core_count; k++)
        period[k] = 1;
      add_frame(8'hFF, 63, 0);
      add_frame(8'b1111_0111, 63, 0);
      add_frame(8'hFF, 63, 1);
      add_frame(8'b0111_1111, 63, 0);
      add_frame(8'hFF, 63, 0);

    // R10: one-row frames with W of 1, so both slots of slice 3 carry one row
    // tag. Core 4 starts a little late and sends its seam near the deadline,
    // so slice 3's newer slot gets its left-seam completion while the older
    // slot, its left seam long done, still waits for the right seam.
    end else if (name == "one_row_lagging") begin
      deadline_kept = 1'b1;
      for (int k = 0; k < core_count; k++) begin
        period[k]     = 1;
        seam_first[k] = 1'b1;
      end
      start_at[4]   = 300;
      seam_delay[4] = 480;
      add_frame(8'b0001_1100, 63, 0);
      add_frame(8'b0001_1100, 63, 0);

    // Seam credits run out: core 2 sends its superblocks in random order,
    // which leaves masked strips to flush, and core 3, already done, sends
    // each seam at once, chroma first at the pacing limit, so slice 2's
    // receive FIFO fills before the superblock there is complete
    end else if (name == "seam_burst") begin
      deadline_kept = 1'b1;
      for (int k = 0; k < core_count; k++) begin
        period[k]       = 1;
        seam_first[k]   = 1'b1;
        chroma_first[k] = 1'b1;
        core_order[k]   = k % 2 ? ORDER_RASTER : ORDER_RANDOM;
        start_at[k]     = k % 2 ? 0 : 400;
      end
      add_frame(8'b0000_1100, 127, 0);

    // Every seam at the pacing limit, chroma first, on the schedule of the
    // workload. The seams start 40 cycles after their superblocks, once the
    // target slot's flush is merged, so credits never run out, and a
    // chroma seam block needs the link in each of its four cycles.
    end else if (name == "seam_pacing") begin
      deadline_kept = 1'b1;
      stall_free    = 1'b1;
      seam_paced    = 1'b1;
      for (int k = 0; k < core_count; k++) begin
        seam_first[k]   = 1'b1;
        chroma_first[k] = 1'b1;
        seam_delay[k]   = 40;
      end
      add_frame(8'hFF, 127, 0);

    // A frame of five superblock rows on the schedule of the workload, so
    // that the seams of row 4 carry bit 2 of the three-bit row tag. The
    // frames of every other phase have three rows at most.
    end else if (name == "seam_rows") begin
      deadline_kept = 1'b1;
      stall_free    = 1'b1;
      add_frame(8'hFF, 319, 0);

    // Seams at once on the schedule of the workload. Every superblock goes in
    // random order, so its flush leaves many masked strips, and each core
    // starts its seam in the cycle after rule 4 allows it, between its own
    // pixel blocks. The first beats wait at the head of the receive FIFO for
    // that flush and keep their credits meanwhile. After the first phase the
    // frames are 65 lines high: the row 0 seams still go out between the
    // pixel blocks of row 1, and row 1 drains in 8 words a superblock.
    end else if (name == "seam_chroma_first") begin
      order_mode    = ORDER_RANDOM;
      deadline_kept = 1'b1;
      stall_free    = 1'b1;
      for (int k = 0; k < core_count; k++)
        chroma_first[k] = 1'b1;
      add_frame(8'hFF, 191, 0);
    end else if (name == "seam_luma_first") begin
      order_mode    = ORDER_RANDOM;
      deadline_kept = 1'b1;
      stall_free    = 1'b1;
      add_frame(8'hFF, 64, 0);
    end else if (name == "seam_shuffled") begin
      order_mode    = ORDER_RANDOM;
      seam_shuffle  = 1'b1;
      deadline_kept = 1'b1;
      stall_free    = 1'b1;
      add_frame(8'hFF, 64, 0);
    end else if (name == "seam_delayed") begin
      seam_shuffle  = random_below(2);
      deadline_kept = 1'b1;
      stall_free    = 1'b1;
      for (int k = 0; k < core_count; k++) begin
        core_order[k]   = random_below(3);
        chroma_first[k] = random_below(2);
        seam_delay[k]   = 1 + random_below(40);
      end
      add_frame(8'hFF, 64, 0);

    end else if (name == "random") begin
      order_mode    = random_below(3);
      seam_shuffle  = random_below(2);
      noise         = 1'b1;
      junk_rate     = random_below(2) * 50;
      ready_mode    = random_below(3);
      ready_percent = 30 + random_below(70);
      for (int k = 0; k < core_count; k++) begin
        period[k]     = 1 + random_below(6);
        seam_first[k] = random_below(2);
        start_at[k]   = random_below(1500);
      end
      count = 2 + random_below(2);
      for (int f = 0; f < count; f++) begin
        add_frame(8'h01 | 8'(random_next()) | (random_below(2) ? 8'hFF : 8'h00), random_below(150), 0);
        for (int k = 0; k < core_count; k++)
          frame_width[f][k] = random_below(3);
      end
    end else begin
      $fatal(1, "unknown phase %s", name);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each run is a list of phases; a phase with a cut is reset after that many
  // cycles, in mid-traffic, and one without runs until every word is out
  localparam int MAX_PLAN = 12;

  int    plan_count;
  string plan_name [MAX_PLAN];
  int    plan_low  [MAX_PLAN];
  bit    plan_keep [MAX_PLAN];
  int    plan_lost [MAX_PLAN];
  int    plan_cut  [MAX_PLAN];
  bit    plan_seam [MAX_PLAN];

  function automatic void plan(string name, int low, bit keep, int lost, int cut, bit seam = 1'b0);
    plan_name[plan_count] = name;
    plan_low[plan_count]  = low;
    plan_keep[plan_count] = keep;
    plan_lost[plan_count] = lost;
    plan_cut[plan_count]  = cut;
    plan_seam[plan_count] = seam;
    plan_count++;
  endfunction

  function automatic bit seam_taken();
    for (int k = 0; k < core_count; k++)
      if (seam_accepted[k] == cycle && core_tag[k][2:0] != 3'd0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_plan();
    for (int i = 0; i < plan_count; i++) begin
      if (plan_name[i] == "workload") begin
        stall_cycles = 0;
        words_out    = 0;
      end
      if (plan_name[i] == "latency") begin
        latency_max   = 0;
        latency_count = 0;
      end
      begin_phase(plan_name[i], plan_low[i], plan_keep[i], plan_lost[i]);
      if (plan_name[i] == "workload")
        stall_cycles = 0;
      if (plan_cut[i] > 0) begin
        repeat (plan_cut[i]) step();
        // With seam set, the cut waits for a seam block of a row other than
        // 0 taken on the next edge, which is then the first edge of the reset,
        // so that its beats are on the seam link when the internal reset takes
        // effect. No slot carries that row tag after the reset, so a beat left
        // in the receive FIFO would block it.
        if (plan_seam[i])
          while (!seam_taken()) begin
            if (phase_done()) begin
              fail("bench: no seam block of a later row to cut at");
              break;
            end
            step();
          end
      end else
        run_phase(plan_name[i]);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace = $test$plusargs("trace");
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20);
    cycle  = 0;
    errors = 0;
    epoch  = 0;
    latency_count = -1;
    seam_span_max   = 0;
    seam_span_count = 0;
    reset_quiet_from = -1;
    reset_quiet_to   = -1;
    reset_first_access = -1;
    in_reset    = 1'b1;
    generate_on = 1'b0;
    engine_on   = 1'b0;
    reset_offers = 1'b0;
    lost_offer  = 1'b0;
    core_count  = CORES;
    rst_n      = 1'b0;
    core_valid = '0;
    core_data  = '0;
    core_tag   = '0;
    out_ready  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    for (int k = 0; k < core_count; k++) begin
      offer_kind[k] = OFFER_NONE;
      taken[k]      = 1'b0;
    end
`ifdef FRW_SEAM_PROBE
    forwarder_blocked = '0;
    for (int k = 0; k < core_count; k++)
      credits_out_most[k] = 0;
`endif
    clear_phase();
    engine_on = 1'b1;
    repeat (3) step();

    plan_count = 0;
    if (test_name == "workload") begin
      plan("workload", 7, 1'b0, 0, 0);
    end else if (test_name == "latency") begin
      plan("latency", 7, 1'b0, 0, 0);
    end else if (test_name == "backpressure") begin
      plan("backpressure_random", 7, 1'b0, 0, 0);
      plan("backpressure_bursts", 7, 1'b0, 0, 0);
    end else if (test_name == "reset") begin
      plan("reset_traffic", 7, 1'b1, 0, 1500);
      plan("reset_traffic", 6, 1'b1, 0, 2200);
      plan("reset_traffic", 8, 1'b1, 0, 2900);
      plan("reset_plain", 7, 1'b1, 0, 0);
      plan("reset_plain", 6, 1'b0, 3, 0);
      plan("reset_plain", 7, 1'b0, 1, 0);
      plan("reset_held_configuration", 9, 1'b1, 0, 0);
      plan("reset_seam_traffic", 7, 1'b0, 0, 700, 1'b1);
      plan("reset_minimum", 2, 1'b1, 0, 0);
      plan("flush_reads", 7, 1'b0, 0, 0);
    end else if (test_name == "directed_a") begin
      plan("collisions", 7, 1'b0, 0, 0);
      plan("coding_units", 7, 1'b0, 0, 0);
      plan("disabled_inner", 7, 1'b0, 0, 0);
    end else if (test_name == "directed_b") begin
      plan("widths_lagging", 7, 1'b0, 0, 0);
      plan("wide_tiles", 7, 1'b0, 0, 0);
    end else if (test_name == "directed_c") begin
      plan("heights", 7, 1'b0, 0, 0);
      plan("heights_narrow", 7, 1'b0, 0, 0);
    end else if (test_name == "directed_d") begin
      plan("early_cores", 7, 1'b0, 0, 0);
      plan("enable_changes", 7, 1'b0, 0, 0);
      plan("config_edge", 7, 1'b0, 0, 0);
    end else if (test_name == "seams") begin
      plan("one_row_lagging", 7, 1'b0, 0, 0);
      plan("seam_burst", 7, 1'b0, 0, 0);
      plan("seam_pacing", 7, 1'b0, 0, 0);
      plan("seam_rows", 7, 1'b0, 0, 0);
    end else if (test_name == "seam_orders") begin
      plan("seam_chroma_first", 7, 1'b0, 0, 0);
      plan("seam_luma_first", 7, 1'b0, 0, 0);
      plan("seam_shuffled", 7, 1'b0, 0, 0);
      plan("seam_delayed", 7, 1'b0, 0, 0);
    end else if (test_name == "random") begin
      for (int round = 0; round < 3; round++)
        plan("random", 5 + round, 1'b0, 0, 0);
    end else begin
      $display("unknown test %s", test_name);
      errors++;
    end

    run_plan();

    if (test_name == "workload") begin
      $display("FIGURE out_words_per_cycle %.3f",
               real'(words_out) / real'(last_word_cycle - first_word_cycle + 1));
      $display("FIGURE core_stall_cycles %0d", stall_cycles);
    end
    if (test_name == "latency") begin
      $display("measured %0d releases on an idle output", latency_count);
      $display("FIGURE release_latency_cycles %0d", latency_max);
    end
    if (test_name == "seams") begin
      $display("measured %0d seams at the pacing limit", seam_span_count);
      if (seam_span_count == 0)
        fail("bench: no seam was sent at the pacing limit");
      $display("FIGURE seam_cycles_per_block %.2f", real'(seam_span_max) / real'(SEAM_BLOCKS - 1));
    end
    if (test_name == "seam_orders") begin
      $display("FIGURE core_stall_cycles %0d", stall_cycles);
`ifdef FRW_SEAM_PROBE
      begin
        int most;
        most = 0;
        for (int k = 0; k < core_count; k++) begin
          $display("slice %0d: %0d of %0d seam credits out at most", k, credits_out_most[k], forwarder_limit[k]);
          if (credits_out_most[k] > most)
            most = credits_out_most[k];
        end
        if (most == 0)
          fail("bench: no seam credit was ever taken");
        $display("FIGURE seam_credits_out_max %0d", most);
      end
`else
      $display("seam credits not probed: built without FRW_SEAM_PROBE");
`endif
    end
    finish_run();
  end

  // Watchdog on simulated time, well beyond the longest run
  initial begin
    #(2000000.0 * 1.0);
    $display("watchdog: simulation time limit reached");
    errors++;
    finish_run();
  end

endmodule
