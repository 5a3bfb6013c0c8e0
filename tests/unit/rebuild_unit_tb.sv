// ============================================================================
// rebuild_unit_tb.sv : rebuilds against the elimination model
// ============================================================================

module rebuild_unit_tb;

  localparam int RANDOM_REBUILDS = 400;
  localparam int TIMEOUT         = 2000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         close_n;
  logic         start;
  logic [3:0]   index;
  logic         bank;
  logic [8:0]   seg;
  logic         busy;
  logic         done;
  logic         coef_enable;
  logic         coef_write;
  logic         coef_bank;
  logic [7:0]   coef_addr;
  logic [127:0] coef_wdata;
  logic         coef_rvalid;
  logic [127:0] coef_rdata;
  logic         mag_enable;
  logic [7:0]   mag_addr;
  logic         mag_rvalid;
  logic [127:0] mag_rdata;
  logic [63:0]  sm_data;
  logic         sm_valid;
  logic         sm_ready;
  logic [3:0]   sm_index;
  logic [3:0]   sm_beat;

  rebuild_unit u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .close_n     (close_n),
    .scan_en     (1'b0),
    .start       (start),
    .index       (index),
    .bank        (bank),
    .seg         (seg),
    .busy        (busy),
    .done        (done),
    .coef_enable (coef_enable),
    .coef_write  (coef_write),
    .coef_bank   (coef_bank),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rvalid (coef_rvalid),
    .coef_rdata  (coef_rdata),
    .mag_enable  (mag_enable),
    .mag_addr    (mag_addr),
    .mag_rvalid  (mag_rvalid),
    .mag_rdata   (mag_rdata),
    .sm_data     (sm_data),
    .sm_valid    (sm_valid),
    .sm_ready    (sm_ready),
    .sm_index    (sm_index),
    .sm_beat     (sm_beat)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  longint cycle;
  int     errors;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Memories, read data two cycles after the request
  // ==========================================================================

  logic [127:0] coef_memory [2][256];
  logic [127:0] mag_memory  [256];
  logic [127:0] coef_before [2][256];

  logic         coef_stage_valid;
  logic [127:0] coef_stage_data;
  logic         mag_stage_valid;
  logic [127:0] mag_stage_data;

  // what the current rebuild may touch
  logic [3:0]   active_index;
  logic         active_bank;
  int           writes_seen [5];

  always @(posedge clk) begin
    coef_rvalid      <= coef_stage_valid;
    mag_rvalid       <= mag_stage_valid;
    coef_stage_valid <= coef_enable && !coef_write;
    mag_stage_valid  <= mag_enable;
    if (coef_stage_valid) coef_rdata <= coef_stage_data;
    if (mag_stage_valid)  mag_rdata  <= mag_stage_data;

    if (coef_enable && !coef_write) begin
      coef_stage_data <= coef_memory[coef_bank][coef_addr];
      if (coef_bank != active_bank || coef_addr[7:4] != active_index
          || coef_addr[3:0] < 4'd5 || coef_addr[3:0] > 4'd12) begin
        fail($sformatf("coefficient read bank %0d address %0d", coef_bank, coef_addr));
      end
    end

    if (coef_enable && coef_write) begin
      coef_memory[coef_bank][coef_addr] <= coef_wdata;
      if (coef_bank == active_bank || coef_addr[7:4] != active_index || coef_addr[3:0] > 4'd4) begin
        fail($sformatf("coefficient write bank %0d address %0d", coef_bank, coef_addr));
      end
      else begin
        writes_seen[coef_addr[3:0]]++;
      end
    end

    if (mag_enable) begin
      mag_stage_data <= mag_memory[mag_addr];
      if (mag_addr[7:4] != active_index || mag_addr[3:0] < 4'd8 || mag_addr[3:0] > 4'd10) begin
        fail($sformatf("table read address %0d", mag_addr));
      end
    end
  end

  // ==========================================================================
  // Elimination model
  // ==========================================================================

  function automatic longint rnd(input longint value, input int shift);
    longint half;
    half = longint'(1) << (shift - 1);
    if (value >= 0) return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) << (width - 1)) - 1;
    low  = -(longint'(1) << (width - 1));
    if (value > high) return high;
    if (value < low)  return low;
    return value;
  endfunction

  function automatic longint field16(input logic [127:0] word, input int position);
    logic signed [15:0] value;
    value = word[16 * position +: 16];
    return longint'(value);
  endfunction

  function automatic longint leakage(input int transformer, input int bank_select, input int entry);
    return field16(coef_memory[bank_select][16 * transformer + 5 + entry / 8], entry % 8);
  endfunction

  longint expected_g [6][6];
  longint model_pivot [3];
  int     scaled_saturations;
  int     update_saturations;

  task automatic model_rebuild(input int transformer, input int bank_select, input logic [8:0] segments);
    longint m [9][9];
    longint u [9];
    longint g [3];
    longint q;
    bit     live [9];

    for (int k = 0; k < 3; k++) begin
      g[k] = field16(mag_memory[16 * transformer + 8 + k], int'(segments[3 * k +: 3]));
    end

    for (int r = 0; r < 6; r++) begin
      for (int c = 0; c < 6; c++) m[r][c] = leakage(transformer, bank_select, 6 * c + r);
    end
    for (int r = 0; r < 6; r++) begin
      for (int k = 0; k < 3; k++) begin
        m[r][6 + k] = leakage(transformer, bank_select, 36 + 6 * k + r);
        m[6 + k][r] = leakage(transformer, bank_select, 36 + 6 * k + r);
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int mm = 0; mm < 3; mm++) begin
        m[6 + k][6 + mm] = sat(leakage(transformer, bank_select, 54 + 3 * mm + k) + ((k == mm) ? g[k] : 0), 16);
      end
    end

    for (int line = 0; line < 9; line++) live[line] = 1'b1;

    for (int p = 6; p < 9; p++) begin
      live[p]            = 1'b0;
      model_pivot[p - 6] = m[p][p];
      q = (m[p][p] != 0) ? ((longint'(1) << 30) / m[p][p]) : ((longint'(1) << 31) - 1);
      for (int j = 0; j < 9; j++) begin
        if (live[j]) begin
          u[j] = sat(rnd(m[p][j] * q, 16), 16);
          if (u[j] != rnd(m[p][j] * q, 16)) scaled_saturations++;
        end
      end
      for (int i = 0; i < 9; i++) begin
        for (int j = 0; j < 9; j++) begin
          if (live[i] && live[j]) begin
            longint difference;
            difference = m[i][j] - rnd(m[i][p] * u[j], 14);
            m[i][j]    = sat(difference, 16);
            if (m[i][j] != difference) update_saturations++;
          end
        end
      end
    end

    for (int r = 0; r < 6; r++) begin
      for (int c = 0; c < 6; c++) expected_g[r][c] = m[r][c];
    end
  endtask

  function automatic logic [15:0] expected_entry(input int n);
    return 16'(expected_g[n % 6][n / 6]);
  endfunction

  function automatic logic [63:0] expected_beat(input int beat);
    logic [63:0] value;
    for (int part = 0; part < 4; part++) value[16 * part +: 16] = expected_entry(4 * beat + part);
    return value;
  endfunction

  function automatic logic [127:0] expected_word(input int word);
    logic [127:0] value;
    value = '0;
    for (int part = 0; part < 8; part++) begin
      if (8 * word + part < 36) value[16 * part +: 16] = expected_entry(8 * word + part);
    end
    return value;
  endfunction

  // ==========================================================================
  // Matrix link monitor
  // ==========================================================================

  int          ready_mode;
  int          beats_seen;
  longint      start_cycle;
  longint      last_beat_cycle;
  logic        held_valid;
  logic [63:0] held_data;
  logic [3:0]  held_beat;
  logic [3:0]  held_index;
  bit          link_checking;

  always @(negedge clk) begin
    case (ready_mode)
      0:       sm_ready <= 1'b1;
      1:       sm_ready <= ($urandom_range(0, 1) == 0);
      2:       sm_ready <= ($urandom_range(0, 9) != 0);
      3:       sm_ready <= ($urandom_range(0, 15) == 0);
      default: sm_ready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (held_valid && link_checking) begin
      if (!sm_valid || sm_data !== held_data || sm_beat !== held_beat || sm_index !== held_index) begin
        fail("matrix beat changed or withdrawn before it was taken");
      end
    end
    held_valid = sm_valid && !sm_ready;
    held_data  = sm_data;
    held_beat  = sm_beat;
    held_index = sm_index;

    if (sm_valid && sm_ready && link_checking) begin
      if (beats_seen >= 9) begin
        fail("more than nine matrix beats");
      end
      else begin
        if (sm_beat !== 4'(beats_seen)) fail($sformatf("beat number %0d, expected %0d", sm_beat, beats_seen));
        if (sm_index !== active_index) fail($sformatf("beat index %0d, expected %0d", sm_index, active_index));
        if (sm_data !== expected_beat(beats_seen)) begin
          fail($sformatf("beat %0d data %h, expected %h", beats_seen, sm_data, expected_beat(beats_seen)));
        end
      end
      beats_seen++;
      last_beat_cycle = cycle;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int scenario_value_mode;

  function automatic logic [15:0] random_value();
    case (scenario_value_mode)
      0:       return 16'($urandom);
      1:       return 16'($signed($urandom_range(0, 4000)) - 2000);
      2:       return ($urandom_range(0, 1) == 0) ? 16'h7FFF : 16'h8000;
      default: return 16'($signed($urandom_range(0, 600)) - 300);
    endcase
  endfunction

  task automatic set_leakage(input int transformer, input int bank_select, input int entry, input logic [15:0] value);
    coef_memory[bank_select][16 * transformer + 5 + entry / 8][16 * (entry % 8) +: 16] = value;
  endtask

  task automatic set_conductance(input int transformer, input int limb, input int segment, input logic [15:0] value);
    mag_memory[16 * transformer + 8 + limb][16 * segment +: 16] = value;
  endtask

  // Ycc[k][m] is leakage entry 54 + 3m + k
  function automatic int core_entry(input int k, input int m);
    return 54 + 3 * m + k;
  endfunction

  task automatic fill_random(input int transformer);
    for (int bank_select = 0; bank_select < 2; bank_select++) begin
      for (int entry = 0; entry < 64; entry++) set_leakage(transformer, bank_select, entry, random_value());
    end
    for (int limb = 0; limb < 3; limb++) begin
      for (int segment = 0; segment < 8; segment++) set_conductance(transformer, limb, segment, random_value());
    end
  endtask

  // core diagonal k set to ycc plus the conductance at its segment
  task automatic force_diagonal(input int transformer, input int bank_select, input int k, input logic [8:0] segments,
                                input logic [15:0] ycc, input logic [15:0] conductance);
    set_leakage(transformer, bank_select, core_entry(k, k), ycc);
    set_conductance(transformer, k, int'(segments[3 * k +: 3]), conductance);
  endtask

  // decouple a later pivot from the earlier ones
  task automatic decouple(input int transformer, input int bank_select, input int k);
    for (int earlier = 0; earlier < k; earlier++) begin
      set_leakage(transformer, bank_select, core_entry(earlier, k), 16'd0);
    end
  endtask

  int  rebuild_count;
  int  cycle_count_min;
  int  cycle_count_max;
  int  timed_rebuilds;
  int  corner_count;
  int  pivot_zero_seen;
  int  pivot_one_seen;
  int  pivot_negative_seen;
  int  closed_with_beat;
  int  reset_count;

  // gap 0 raises start in the cycle in which the previous done is high
  task automatic run_rebuild(input int transformer, input int bank_select, input logic [8:0] segments, input int mode,
                             input int gap);
    int  waited;
    int  done_pulses;

    model_rebuild(transformer, bank_select, segments);
    for (int p = 0; p < 3; p++) begin
      if (model_pivot[p] == 0) pivot_zero_seen++;
      if (model_pivot[p] == 1) pivot_one_seen++;
      if (model_pivot[p] < 0)  pivot_negative_seen++;
    end
    for (int address = 0; address < 256; address++) begin
      coef_before[0][address] = coef_memory[0][address];
      coef_before[1][address] = coef_memory[1][address];
    end
    for (int word = 0; word < 5; word++) writes_seen[word] = 0;
    active_index    = 4'(transformer);
    active_bank     = 1'(bank_select);
    beats_seen      = 0;
    ready_mode      = mode;
    link_checking   = 1'b1;

    repeat (gap) @(negedge clk);
    start = 1'b1;
    index = 4'(transformer);
    bank  = 1'(bank_select);
    seg   = segments;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    index = 4'($urandom);
    bank  = 1'($urandom);
    seg   = 9'($urandom);

    waited      = 0;
    done_pulses = 0;
    while (done_pulses == 0 && waited < TIMEOUT) begin
      if (busy !== 1'b1) fail("busy low during the rebuild");
      @(negedge clk);
      if (done === 1'b1) done_pulses++;
      waited++;
    end
    if (done_pulses == 0) fail("rebuild did not finish");
    if (busy !== 1'b0) fail("busy still high with done");

    if (beats_seen != 9) fail($sformatf("%0d matrix beats", beats_seen));
    for (int word = 0; word < 5; word++) begin
      if (writes_seen[word] != 1) fail($sformatf("word %0d written %0d times", word, writes_seen[word]));
      if (coef_memory[1 - bank_select][16 * transformer + word] !== expected_word(word)) begin
        fail($sformatf("word %0d holds %h, expected %h", word,
                       coef_memory[1 - bank_select][16 * transformer + word], expected_word(word)));
      end
    end
    for (int bank_check = 0; bank_check < 2; bank_check++) begin
      for (int address = 0; address < 256; address++) begin
        if (bank_check == 1 - bank_select && address / 16 == transformer && address % 16 < 5) continue;
        if (coef_memory[bank_check][address] !== coef_before[bank_check][address]) begin
          fail($sformatf("bank %0d word %0d changed", bank_check, address));
        end
      end
    end

    if (mode == 0) begin
      int taken;
      taken = int'(last_beat_cycle - start_cycle);
      timed_rebuilds++;
      if (taken < cycle_count_min) cycle_count_min = taken;
      if (taken > cycle_count_max) cycle_count_max = taken;
    end
    rebuild_count++;
  endtask

  // core reset in the middle of a rebuild
  task automatic reset_during_rebuild(input int transformer, input int delay);
    model_rebuild(transformer, 0, 9'd0);
    active_index  = 4'(transformer);
    active_bank   = 1'b0;
    ready_mode    = 3;
    beats_seen    = 0;
    link_checking = 1'b1;

    @(negedge clk);
    start = 1'b1;
    index = 4'(transformer);
    bank  = 1'b0;
    seg   = 9'd0;
    @(negedge clk);
    start = 1'b0;
    repeat (delay) @(negedge clk);
    ready_mode = 4;
    @(negedge clk);
    if (sm_valid) closed_with_beat++;
    reset_count++;

    // the port closes one cycle before the logic enters reset
    close_n = 1'b0;
    @(negedge clk);
    if (sm_valid !== 1'b0) fail("sm_valid high after the port closed");
    link_checking = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    if ({sm_valid, busy, done, coef_enable, mag_enable} !== 5'b0) fail("outputs active in reset");
    repeat (3) @(negedge clk);
    close_n = 1'b1;
    @(negedge clk);
    if ({sm_valid, busy, done, coef_enable, mag_enable} !== 5'b0) fail("outputs active after reset");
    rst_n = 1'b1;
  endtask

  int random_rebuilds;

  initial begin
    logic [8:0] segments;

    // a shorter run for the slow four-state simulator
    if (!$value$plusargs("rebuilds=%d", random_rebuilds)) random_rebuilds = RANDOM_REBUILDS;

    cycle               = 0;
    errors              = 0;
    rebuild_count       = 0;
    timed_rebuilds      = 0;
    cycle_count_min     = 1 << 30;
    cycle_count_max     = 0;
    corner_count        = 0;
    pivot_zero_seen     = 0;
    pivot_one_seen      = 0;
    pivot_negative_seen = 0;
    closed_with_beat    = 0;
    scaled_saturations  = 0;
    update_saturations  = 0;
    reset_count         = 0;
    ready_mode          = 0;
    link_checking       = 1'b0;
    held_valid          = 1'b0;
    scenario_value_mode = 0;
    start               = 1'b0;
    index               = '0;
    bank                = 1'b0;
    seg                 = '0;
    rst_n               = 1'b0;
    close_n             = 1'b0;
    coef_stage_valid    = 1'b0;
    mag_stage_valid     = 1'b0;
    active_index        = '0;
    active_bank         = 1'b0;

    for (int address = 0; address < 256; address++) begin
      coef_memory[0][address] = {$urandom, $urandom, $urandom, $urandom};
      coef_memory[1][address] = {$urandom, $urandom, $urandom, $urandom};
      mag_memory[address]     = {$urandom, $urandom, $urandom, $urandom};
    end

    // no control output unknown in or after reset
    repeat (3) @(negedge clk);
    if ({busy, done, sm_valid, sm_beat, sm_index, coef_enable, coef_write, mag_enable} !== 15'b0) begin
      fail("control outputs not low in reset");
    end
    close_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if ({busy, done, sm_valid, sm_beat, sm_index, coef_enable, coef_write, mag_enable} !== 15'b0) begin
      fail("control outputs not low after reset");
    end

    // ------------------------------------------------------------------------
    // corner cases
    // ------------------------------------------------------------------------

    for (int corner = 0; corner < 24; corner++) begin
      int transformer;
      int bank_select;
      transformer         = corner % 16;
      bank_select         = corner % 2;
      segments            = {3'($urandom_range(0, 4)), 3'($urandom_range(0, 4)), 3'($urandom_range(0, 4))};
      scenario_value_mode = 0;
      fill_random(transformer);
      case (corner)
        // pivot 6 of one LSB, also with a large row so u saturates
        0: force_diagonal(transformer, bank_select, 0, segments, 16'd1, 16'd0);
        1: force_diagonal(transformer, bank_select, 0, segments, 16'hFFF6, 16'd11);
        // negative and zero pivot 6
        2: force_diagonal(transformer, bank_select, 0, segments, 16'hFFFF, 16'd0);
        3: force_diagonal(transformer, bank_select, 0, segments, 16'd5, 16'hFFFB);
        4: force_diagonal(transformer, bank_select, 0, segments, 16'h8000, 16'd0);
        // saturating diagonal sums
        5: force_diagonal(transformer, bank_select, 0, segments, 16'd30000, 16'd30000);
        6: force_diagonal(transformer, bank_select, 0, segments, 16'h8AD0, 16'h8AD0);
        // pivots 7 and 8 of one LSB, zero and negative after decoupling
        7: begin
          decouple(transformer, bank_select, 1);
          force_diagonal(transformer, bank_select, 1, segments, 16'd1, 16'd0);
        end
        8: begin
          decouple(transformer, bank_select, 1);
          force_diagonal(transformer, bank_select, 1, segments, 16'd0, 16'd0);
        end
        9: begin
          decouple(transformer, bank_select, 2);
          force_diagonal(transformer, bank_select, 2, segments, 16'd1, 16'd0);
        end
        10: begin
          decouple(transformer, bank_select, 2);
          force_diagonal(transformer, bank_select, 2, segments, 16'd0, 16'd0);
        end
        11: begin
          decouple(transformer, bank_select, 2);
          force_diagonal(transformer, bank_select, 2, segments, 16'hFFFF, 16'd0);
        end
        // every pivot one LSB: u and M saturate throughout
        12: begin
          decouple(transformer, bank_select, 1);
          decouple(transformer, bank_select, 2);
          for (int k = 0; k < 3; k++) force_diagonal(transformer, bank_select, k, segments, 16'd1, 16'd0);
        end
        // every pivot zero
        13: begin
          decouple(transformer, bank_select, 1);
          decouple(transformer, bank_select, 2);
          for (int k = 0; k < 3; k++) force_diagonal(transformer, bank_select, k, segments, 16'd0, 16'd0);
        end
        // extreme matrices
        14, 15, 16: begin
          scenario_value_mode = 2;
          fill_random(transformer);
        end
        17: begin
          for (int entry = 0; entry < 64; entry++) set_leakage(transformer, bank_select, entry, 16'h8000);
          for (int k = 0; k < 3; k++) force_diagonal(transformer, bank_select, k, segments, 16'h8000, 16'h8000);
        end
        18: begin
          for (int entry = 0; entry < 64; entry++) set_leakage(transformer, bank_select, entry, 16'h7FFF);
        end
        19: begin
          for (int entry = 0; entry < 64; entry++) set_leakage(transformer, bank_select, entry, 16'd0);
          for (int k = 0; k < 3; k++) force_diagonal(transformer, bank_select, k, segments, 16'd0, 16'd0);
        end
        // small pivot against a full-scale column
        20: begin
          force_diagonal(transformer, bank_select, 0, segments, 16'd2, 16'd0);
          for (int r = 0; r < 6; r++) set_leakage(transformer, bank_select, 36 + r, 16'h8000);
        end
        21: begin
          force_diagonal(transformer, bank_select, 0, segments, 16'hFFFE, 16'd0);
          for (int r = 0; r < 6; r++) set_leakage(transformer, bank_select, 36 + r, 16'h7FFF);
        end
        // realistic magnitudes
        default: begin
          scenario_value_mode = 1;
          fill_random(transformer);
        end
      endcase
      run_rebuild(transformer, bank_select, segments, corner % 4, 1);
      corner_count++;
    end

    // ------------------------------------------------------------------------
    // random rebuilds under random backpressure
    // ------------------------------------------------------------------------

    for (int trial = 0; trial < random_rebuilds; trial++) begin
      int transformer;
      int bank_select;
      transformer         = $urandom_range(0, 15);
      bank_select         = $urandom_range(0, 1);
      segments            = {3'($urandom_range(0, 4)), 3'($urandom_range(0, 4)), 3'($urandom_range(0, 4))};
      scenario_value_mode = $urandom_range(0, 3);
      fill_random(transformer);
      run_rebuild(transformer, bank_select, segments, $urandom_range(0, 3), $urandom_range(0, 3));
    end

    // ------------------------------------------------------------------------
    // core reset in mid-rebuild, then a clean rebuild right after it
    // ------------------------------------------------------------------------

    for (int delay = 3; delay < 250; delay += 11) begin
      scenario_value_mode = 0;
      fill_random(5);
      reset_during_rebuild(5, delay);
      fill_random(6);
      // gap 0 starts in the first cycle out of reset
      run_rebuild(6, 1, 9'o123, 0, delay % 2);
    end

    if (pivot_zero_seen == 0 || pivot_one_seen == 0 || pivot_negative_seen == 0) begin
      fail("a pivot corner was not reached");
    end
    if (closed_with_beat == 0) fail("no reset met a waiting matrix beat");
    if (scaled_saturations == 0 || update_saturations == 0) fail("u or M never saturated");
    @(negedge clk);
    if (done !== 1'b0 || busy !== 1'b0) fail("done or busy high after the last rebuild");

    $display("rebuild_unit_tb: %0d rebuilds (%0d corner cases), pivots zero %0d, one %0d, negative %0d",
             rebuild_count, corner_count, pivot_zero_seen, pivot_one_seen, pivot_negative_seen);
    $display("rebuild_unit_tb: saturated u %0d times, M %0d times", scaled_saturations, update_saturations);
    $display("rebuild_unit_tb: %0d mid-rebuild resets, %0d of them with a matrix beat waiting",
             reset_count, closed_with_beat);
    $display("rebuild_unit_tb: start to last matrix beat with sm_ready high: %0d to %0d cycles over %0d rebuilds",
             cycle_count_min, cycle_count_max, timed_rebuilds);
    if (errors == 0) $display("rebuild_unit_tb: 1 passed, 0 failed");
    else             $display("rebuild_unit_tb: %0d errors, 0 passed, 1 failed", errors);
    $finish;
  end

endmodule
