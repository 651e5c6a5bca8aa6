// Self-checking top-level testbench of arosa_ppe, run on the reference model's cases in tests/cases
module arosa_ppe_tb;

  localparam int BEATS_PER_SUBBAND = 2048;
  localparam int BEAT_CAPACITY = 1 << 19;
  localparam int RECORD_CAPACITY = 1 << 15;
  localparam int CONFIG_CAPACITY = 1 << 12;
  localparam int LOAD_CAPACITY = 1 << 10;
  localparam int TABLE_WORDS = 256;
  localparam int REGISTER_COUNT = 20;
  localparam int ERROR_LIMIT = 30;

  // Register map
  localparam int REG_CAP = 'h000;
  localparam int REG_CTRL = 'h001;
  localparam int REG_TAG_MATCH = 'h002;
  localparam int REG_TAG_MASK = 'h003;
  localparam int REG_THRESH = 'h004;
  localparam int REG_NOISE_INIT = 'h005;
  localparam int REG_NOISE_MIN = 'h006;
  localparam int REG_PHASE_C0 = 'h007;
  localparam int REG_PHASE_C1 = 'h008;
  localparam int REG_PHASE_C2 = 'h009;
  localparam int REG_ROT_Q_RE = 'h00A;
  localparam int REG_ROT_Q_IM = 'h00B;
  localparam int REG_CAL_A0 = 'h00C;
  localparam int REG_CAL_B0 = 'h00D;
  localparam int REG_CAL_A1 = 'h00E;
  localparam int REG_CAL_B1 = 'h00F;
  localparam int REG_CAL_SELECT = 'h010;
  localparam int REG_STATUS = 'h011;
  localparam int REG_SUBBANDS = 'h012;
  localparam int REG_DROPPED = 'h013;
  localparam int WINDOW_BASE = 'h1000;
  localparam int TWIDDLE_BASE = 'h2000;
  localparam logic [15:0] CAP_ID = 16'h50E5;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_ns = 0.78125;
  real cfg_ns = 10.0;
  real watchdog_ns = 2.0e6;
  bit options_ready = 0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        sb_in_valid = 1'b0;
  logic [63:0] sb_in_data = '0;
  logic [8:0]  sb_in_tag = '0;
  logic        sb_in_ready;
  logic        sb_out_valid;
  logic [63:0] sb_out_data;
  logic [8:0]  sb_out_tag;
  logic        sb_out_ready = 1'b1;
  logic        cfg_in_req = 1'b0;
  logic        cfg_in_we = 1'b0;
  logic [31:0] cfg_in_addr = '0;
  logic [31:0] cfg_in_wdata = '0;
  logic        cfg_in_ack;
  logic [31:0] cfg_in_rdata;
  logic        cfg_out_req;
  logic        cfg_out_we;
  logic [31:0] cfg_out_addr;
  logic [31:0] cfg_out_wdata;
  logic        cfg_out_ack = 1'b0;
  logic [31:0] cfg_out_rdata = '0;
  logic        pk_valid;
  logic [63:0] pk_data;
  logic        pk_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  arosa_ppe dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .sb_in_valid  (sb_in_valid),
    .sb_in_data   (sb_in_data),
    .sb_in_tag    (sb_in_tag),
    .sb_in_ready  (sb_in_ready),
    .sb_out_valid (sb_out_valid),
    .sb_out_data  (sb_out_data),
    .sb_out_tag   (sb_out_tag),
    .sb_out_ready (sb_out_ready),
    .cfg_in_req   (cfg_in_req),
    .cfg_in_we    (cfg_in_we),
    .cfg_in_addr  (cfg_in_addr),
    .cfg_in_wdata (cfg_in_wdata),
    .cfg_in_ack   (cfg_in_ack),
    .cfg_in_rdata (cfg_in_rdata),
    .cfg_out_req  (cfg_out_req),
    .cfg_out_we   (cfg_out_we),
    .cfg_out_addr (cfg_out_addr),
    .cfg_out_wdata(cfg_out_wdata),
    .cfg_out_ack  (cfg_out_ack),
    .cfg_out_rdata(cfg_out_rdata),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_ready     (pk_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Failure reporting

  int error_count = 0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // Past the limit failures are counted but not printed, so the run still reaches its figures.
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns: %s", now_ns(), message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("note at %0.3f ns: further failures are counted, not printed", now_ns());
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", now_ns(), message);
  endfunction

  // Random numbers

  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic logic [63:0] random_wide();
    return {random_word(), random_word()};
  endfunction

  // Clocks

  longint cycle = 0;
  longint cfg_cycle = 0;

  initial begin : clk_source
    real next_edge;
    wait (options_ready);
    next_edge = clk_ns / 2.0;
    forever begin
      #((next_edge - now_ns()) * 1ns);
      clk = ~clk;
      next_edge += clk_ns / 2.0;
    end
  end

  // The phase offset keeps cfg_clk edges off clk edges in most runs.
  initial begin : cfg_clk_source
    real next_edge;
    wait (options_ready);
    next_edge = 0.137 + 0.001 * real'(seed % 97) + cfg_ns / 2.0;
    forever begin
      #((next_edge - now_ns()) * 1ns);
      cfg_clk = ~cfg_clk;
      next_edge += cfg_ns / 2.0;
    end
  end

  always @(posedge clk) cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // Reset timeline tracking
  // Edges are counted from the first clock edge after a reset input changes, as E0 and R0 are.

  int clk_low_edges = 0;
  int clk_high_edges = 0;
  bit clk_seen_low = 1'b1;
  bit clk_release_held = 1'b0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit cfg_seen_low = 1'b1;
  bit cfg_release_held = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_low_edges = clk_seen_low ? clk_low_edges + 1 : 1;
      clk_seen_low = 1'b1;
    end else begin
      if (clk_seen_low) begin
        clk_release_held = clk_low_edges >= 3;
        clk_high_edges = 1;
      end else begin
        clk_high_edges++;
      end
      clk_seen_low = 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges = cfg_seen_low ? cfg_low_edges + 1 : 1;
      cfg_seen_low = 1'b1;
    end else begin
      if (cfg_seen_low) begin
        cfg_release_held = cfg_low_edges >= 3;
        cfg_high_edges = 1;
      end else begin
        cfg_high_edges++;
      end
      cfg_seen_low = 1'b0;
    end
  end

  function automatic bit clk_ports_quiet();
    if (!rst_n) begin
      return clk_seen_low && clk_low_edges >= 3;
    end
    if (clk_seen_low) begin
      return clk_low_edges >= 3;
    end
    return clk_release_held && clk_high_edges < 3;
  endfunction

  function automatic bit cfg_ports_quiet();
    if (!cfg_rst_n) begin
      return cfg_seen_low && cfg_low_edges >= 3;
    end
    if (cfg_seen_low) begin
      return cfg_low_edges >= 3;
    end
    return cfg_release_held && cfg_high_edges < 3;
  endfunction

  function automatic bit clk_active();
    return rst_n && !clk_seen_low && clk_high_edges >= 3;
  endfunction

  function automatic bit cfg_active();
    return cfg_rst_n && !cfg_seen_low && cfg_high_edges >= 3;
  endfunction

  // Case files
  // Each array is four bits wider than its lines so that a missing line keeps its marker bit.

  logic [131:0] window_file [0:TABLE_WORDS];
  logic [131:0] twiddle_file [0:TABLE_WORDS];
  logic [99:0] config_file [0:CONFIG_CAPACITY];
  logic [83:0] beat_file [0:BEAT_CAPACITY];
  logic [67:0] record_file [0:RECORD_CAPACITY];

  string case_name = "";
  logic [127:0] case_window [TABLE_WORDS];
  logic [127:0] case_twiddle [TABLE_WORDS];
  int config_count = 0;
  int beat_count = 0;
  int record_count = 0;
  bit case_has_peaks = 1'b0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_table_file(input string path, input bit twiddle);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    for (int index = 0; index <= TABLE_WORDS; index++) begin
      if (twiddle) twiddle_file[index] = {1'b1, 131'b0};
      else window_file[index] = {1'b1, 131'b0};
    end
    if (twiddle) $readmemh(path, twiddle_file);
    else $readmemh(path, window_file);
    for (int index = 0; index <= TABLE_WORDS; index++) begin
      logic [131:0] line;
      line = twiddle ? twiddle_file[index] : window_file[index];
      if (index < TABLE_WORDS && line[131:128] != 4'b0) begin
        fail($sformatf("%s line %0d is missing or wider than 32 digits", path, index + 1));
      end
      if (index == TABLE_WORDS && line != {1'b1, 131'b0}) begin
        fail($sformatf("%s has more than %0d lines", path, TABLE_WORDS));
      end
      if (index < TABLE_WORDS) begin
        if (twiddle) case_twiddle[index] = line[127:0];
        else case_window[index] = line[127:0];
      end
    end
  endtask

  // List files begin with their entry count.
  task automatic read_list_file(input string path, input int kind, output int count);
    int capacity;
    int width;
    logic [131:0] line;
    capacity = kind == 0 ? CONFIG_CAPACITY : (kind == 1 ? BEAT_CAPACITY : RECORD_CAPACITY);
    width = kind == 0 ? 96 : (kind == 1 ? 80 : 64);
    count = 0;
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    for (int index = 0; index <= capacity; index++) begin
      case (kind)
        0: config_file[index] = {1'b1, 99'b0};
        1: beat_file[index] = {1'b1, 83'b0};
        default: record_file[index] = {1'b1, 67'b0};
      endcase
    end
    case (kind)
      0: $readmemh(path, config_file);
      1: $readmemh(path, beat_file);
      default: $readmemh(path, record_file);
    endcase
    for (int index = 0; index <= capacity; index++) begin
      case (kind)
        0: line = {32'b0, config_file[index]};
        1: line = {48'b0, beat_file[index]};
        default: line = {64'b0, record_file[index]};
      endcase
      if (index == 0) begin
        if (line[width +: 4] != 4'b0 || line[31:0] > capacity - 1 || (line & ((132'b1 << width) - 1)) >> 32 != 0) begin
          fail($sformatf("%s: unreadable or too large entry count", path));
          finish_run();
        end
        count = int'(line[31:0]);
      end else if (index <= count) begin
        if (line[width +: 4] != 4'b0) begin
          fail($sformatf("%s: entry %0d of %0d is missing or too wide", path, index, count));
          finish_run();
        end
      end else begin
        if (line[width +: 4] != 4'b1000) begin
          fail($sformatf("%s: more entries than its count of %0d", path, count));
          finish_run();
        end
        break;
      end
    end
  endtask

  function automatic logic [79:0] beat_at(int index);
    return beat_file[index + 1][79:0];
  endfunction

  function automatic logic [63:0] record_at(int index);
    return record_file[index + 1][63:0];
  endfunction

  function automatic int config_when(int index);
    return int'(config_file[index + 1][95:64]);
  endfunction

  function automatic logic [31:0] config_address(int index);
    return config_file[index + 1][63:32];
  endfunction

  function automatic logic [31:0] config_data(int index);
    return config_file[index + 1][31:0];
  endfunction

  // Own sub-bands of the case, found as the specification's tag filter finds them.
  // Writes for load s are applied before the beat that starts load s under the registers before or after them.

  bit beat_own [BEAT_CAPACITY];
  int beat_apply [BEAT_CAPACITY];
  int load_count = 0;
  int load_first_beat [LOAD_CAPACITY];
  int load_last_beat [LOAD_CAPACITY];
  logic [8:0] load_tag [LOAD_CAPACITY];
  bit load_complete [LOAD_CAPACITY];
  int load_group [LOAD_CAPACITY];
  bit config_filter_write [LOAD_CAPACITY];
  bit config_present [LOAD_CAPACITY];

  int group_count = 0;
  int group_first [LOAD_CAPACITY];
  int group_close [LOAD_CAPACITY];
  int group_total [LOAD_CAPACITY];
  logic [8:0] group_tag [LOAD_CAPACITY];

  // Calibration registers at the end of the case. A write for load s lands while load s-1 is live,
  // so it is dropped when it names that load's set (the generator avoids writes that race a tag-queue entry).
  logic [31:0] expected_cal [4];
  bit expected_cal_drop = 1'b0;

  task automatic expect_calibration();
    logic [31:0] select;
    int live_set;
    select = 32'h0;
    live_set = 0;
    expected_cal_drop = 1'b0;
    for (int index = 0; index < 4; index++) expected_cal[index] = 32'h0;
    for (int load = 0; load <= load_count; load++) begin
      for (int entry = 0; entry < config_count; entry++) begin
        int address;
        if (config_when(entry) != load) continue;
        address = int'(config_address(entry));
        if (address >= REG_CAL_A0 && address <= REG_CAL_B1) begin
          if (load > 0 && (address - REG_CAL_A0) / 2 == live_set) expected_cal_drop = 1'b1;
          else expected_cal[address - REG_CAL_A0] = config_data(entry);
        end
        if (address == REG_CAL_SELECT) select = config_data(entry) & 32'h1;
      end
      live_set = int'(select[0]);
    end
  endtask

  function automatic bit filter_matches(logic [31:0] ctrl, logic [31:0] match, logic [31:0] mask, logic [8:0] tag);
    return ctrl[0] && ((tag & mask[8:0]) == (match[8:0] & mask[8:0]));
  endfunction

  task automatic prescan_case();
    logic [31:0] ctrl;
    logic [31:0] match;
    logic [31:0] mask;
    bit current_valid;
    bit current_complete;
    logic [8:0] current_tag;
    int current_beats;
    int complete_loads;

    ctrl = 32'h1;
    match = 32'h0;
    mask = 32'h7;
    for (int index = 0; index < LOAD_CAPACITY; index++) begin
      config_filter_write[index] = 1'b0;
      config_present[index] = 1'b0;
      load_complete[index] = 1'b0;
      load_group[index] = -1;
      load_last_beat[index] = -1;
    end
    for (int entry = 0; entry < config_count; entry++) begin
      int when;
      int address;
      when = config_when(entry);
      address = int'(config_address(entry));
      if (when >= LOAD_CAPACITY) begin
        fail($sformatf("case %s: config entry %0d is for sub-band %0d, past the bench's limit", case_name, entry, when));
        continue;
      end
      config_present[when] = 1'b1;
      if (address == REG_CTRL || address == REG_TAG_MATCH || address == REG_TAG_MASK) begin
        config_filter_write[when] = 1'b1;
      end
      if (when == 0) begin
        if (address == REG_CTRL) ctrl = config_data(entry);
        if (address == REG_TAG_MATCH) match = config_data(entry);
        if (address == REG_TAG_MASK) mask = config_data(entry);
      end
    end

    load_count = 0;
    current_valid = 1'b0;
    current_complete = 1'b0;
    current_tag = '0;
    current_beats = 0;
    for (int position = 0; position < beat_count; position++) begin
      logic [79:0] beat;
      logic [8:0] tag;
      beat = beat_at(position);
      tag = beat[72:64];
      beat_apply[position] = -1;
      if (load_count >= 1 && load_count < LOAD_CAPACITY && config_present[load_count]) begin
        logic [31:0] trial_ctrl;
        logic [31:0] trial_match;
        logic [31:0] trial_mask;
        bit start_now;
        bit start_trial;
        trial_ctrl = ctrl;
        trial_match = match;
        trial_mask = mask;
        for (int entry = 0; entry < config_count; entry++) begin
          if (config_when(entry) == load_count) begin
            if (int'(config_address(entry)) == REG_CTRL) trial_ctrl = config_data(entry);
            if (int'(config_address(entry)) == REG_TAG_MATCH) trial_match = config_data(entry);
            if (int'(config_address(entry)) == REG_TAG_MASK) trial_mask = config_data(entry);
          end
        end
        start_now = filter_matches(ctrl, match, mask, tag)
                    && (!current_valid || current_complete || current_tag != tag);
        start_trial = filter_matches(trial_ctrl, trial_match, trial_mask, tag)
                      && (!current_valid || current_complete || current_tag != tag);
        if (start_now || start_trial) begin
          beat_apply[position] = load_count;
          config_present[load_count] = 1'b0;
          ctrl = trial_ctrl;
          match = trial_match;
          mask = trial_mask;
        end
      end
      beat_own[position] = filter_matches(ctrl, match, mask, tag);
      if (beat_own[position]) begin
        if (!current_valid || current_complete || current_tag != tag) begin
          if (load_count >= LOAD_CAPACITY) begin
            fail($sformatf("case %s has more own sub-bands than the bench holds", case_name));
            finish_run();
          end
          load_first_beat[load_count] = position;
          load_tag[load_count] = tag;
          load_count++;
          current_valid = 1'b1;
          current_complete = 1'b0;
          current_tag = tag;
          current_beats = 0;
        end
        current_beats++;
        if (current_beats == BEATS_PER_SUBBAND) begin
          current_complete = 1'b1;
          load_complete[load_count - 1] = 1'b1;
          load_last_beat[load_count - 1] = position;
        end
      end
    end
    for (int index = 0; index < LOAD_CAPACITY; index++) begin
      config_present[index] = 1'b0;
    end
    for (int entry = 0; entry < config_count; entry++) begin
      if (config_when(entry) < LOAD_CAPACITY) config_present[config_when(entry)] = 1'b1;
    end

    // Records, grouped by their closing record
    group_count = 0;
    group_first[0] = 0;
    for (int index = 0; index < record_count; index++) begin
      logic [63:0] record;
      record = record_at(index);
      if (record[63]) begin
        group_close[group_count] = index;
        group_tag[group_count] = record[62:54];
        group_total[group_count] = int'(record[53:42]);
        if (index - group_first[group_count] != group_total[group_count]) begin
          fail($sformatf("case %s: closing record %0d counts %0d peaks, the list has %0d",
                         case_name, group_count, group_total[group_count], index - group_first[group_count]));
        end
        group_count++;
        if (group_count < LOAD_CAPACITY) group_first[group_count] = index + 1;
      end
    end
    if (record_count > 0 && !record_file[record_count][63]) begin
      fail($sformatf("case %s: records.hex does not end with a closing record", case_name));
    end

    complete_loads = 0;
    for (int load = 0; load < load_count; load++) begin
      if (load_complete[load]) begin
        load_group[load] = complete_loads;
        if (complete_loads < group_count && group_tag[complete_loads] != load_tag[load]) begin
          fail($sformatf("case %s: sub-band %0d has tag 0x%03h, its records tag 0x%03h",
                         case_name, load, load_tag[load], group_tag[complete_loads]));
        end
        complete_loads++;
      end
    end
    if (complete_loads != group_count) begin
      fail($sformatf("case %s: %0d complete own sub-bands in beats.hex, %0d closing records in records.hex",
                     case_name, complete_loads, group_count));
    end
  endtask

  // peaks.txt gives each own sub-band's tag and peak total in decimal, one line each.
  task automatic read_peak_totals(input string path);
    int handle;
    int tag;
    int total;
    int found;
    int line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    line = 0;
    while (!$feof(handle) && line < group_count) begin
      found = $fscanf(handle, "%d %d\n", tag, total);
      if (found != 2) break;
      if (tag[8:0] != group_tag[line]) begin
        fail($sformatf("%s line %0d: tag %0d, records.hex has tag %0d", path, line + 1, tag, group_tag[line]));
      end
      if (total < group_total[line]) begin
        fail($sformatf("%s line %0d: %0d peaks, fewer than the %0d records listed", path, line + 1, total, group_total[line]));
      end
      group_total[line] = total;
      line++;
    end
    $fclose(handle);
    if (line != group_count) begin
      fail($sformatf("%s: %0d readable lines for %0d sub-bands", path, line, group_count));
    end
  endtask

  // The stream and its records played again after themselves, for a case whose writes are all at when = 0
  task automatic repeat_case(input int times);
    for (int entry = 0; entry < config_count; entry++) begin
      if (config_when(entry) != 0) begin
        fail($sformatf("case %s cannot be repeated: it has writes during the stream", case_name));
        return;
      end
    end
    if (beat_count * times >= BEAT_CAPACITY || record_count * times >= RECORD_CAPACITY) begin
      fail($sformatf("case %s repeated %0d times does not fit the bench", case_name, times));
      return;
    end
    for (int copy = 1; copy < times; copy++) begin
      for (int index = 1; index <= beat_count; index++) beat_file[copy * beat_count + index] = beat_file[index];
      for (int index = 1; index <= record_count; index++) record_file[copy * record_count + index] = record_file[index];
    end
    beat_count *= times;
    record_count *= times;
    prescan_case();
    expect_calibration();
    note($sformatf("case %s played %0d times: %0d own sub-bands", case_name, times, load_count));
  endtask

  task automatic load_case(input string name);
    string directory;
    case_name = name;
    directory = {"tests/cases/", name, "/"};
    read_table_file({directory, "window.hex"}, 1'b0);
    read_table_file({directory, "twiddle.hex"}, 1'b1);
    read_list_file({directory, "config.hex"}, 0, config_count);
    read_list_file({directory, "beats.hex"}, 1, beat_count);
    read_list_file({directory, "records.hex"}, 2, record_count);
    prescan_case();
    expect_calibration();
    case_has_peaks = file_exists({directory, "peaks.txt"});
    if (case_has_peaks) begin
      read_peak_totals({directory, "peaks.txt"});
    end
    note($sformatf("case %s: %0d beats, %0d own sub-bands (%0d complete), %0d records, %0d config writes",
                   name, beat_count, load_count, group_count, record_count, config_count));
  endtask

  // Register port, west side (the bench requests)

  bit cfg_lock = 1'b0;
  longint cfg_request_cycle = 0;
  longint cfg_request_cfg_cycle = 0;
  int cfg_timeout = 1000;
  logic [31:0] shadow [REGISTER_COUNT];

  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
  } east_access_t;

  east_access_t east_expected [$];
  logic [31:0] east_memory [logic [31:0]];

  function automatic logic [31:0] field_mask(int address);
    case (address)
      REG_CTRL: return 32'h3;
      REG_TAG_MATCH, REG_TAG_MASK: return 32'h1FF;
      REG_THRESH: return 32'hF;
      REG_ROT_Q_RE, REG_ROT_Q_IM: return 32'hFF_FFFF;
      REG_CAL_SELECT: return 32'h1;
      REG_NOISE_INIT, REG_NOISE_MIN, REG_PHASE_C0, REG_PHASE_C1, REG_PHASE_C2,
      REG_CAL_A0, REG_CAL_B0, REG_CAL_A1, REG_CAL_B1: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int address);
    case (address)
      REG_CTRL: return 32'h1;
      REG_TAG_MASK: return 32'h7;
      REG_THRESH: return 32'h3;
      REG_NOISE_INIT: return 32'h100;
      REG_NOISE_MIN: return 32'h1;
      REG_ROT_Q_RE: return 32'h7F_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(int address);
    case (address)
      REG_CAP: return "CAP";
      REG_CTRL: return "CTRL";
      REG_TAG_MATCH: return "TAG_MATCH";
      REG_TAG_MASK: return "TAG_MASK";
      REG_THRESH: return "THRESH";
      REG_NOISE_INIT: return "NOISE_INIT";
      REG_NOISE_MIN: return "NOISE_MIN";
      REG_PHASE_C0: return "PHASE_C0";
      REG_PHASE_C1: return "PHASE_C1";
      REG_PHASE_C2: return "PHASE_C2";
      REG_ROT_Q_RE: return "ROT_Q_RE";
      REG_ROT_Q_IM: return "ROT_Q_IM";
      REG_CAL_A0: return "CAL_A0";
      REG_CAL_B0: return "CAL_B0";
      REG_CAL_A1: return "CAL_A1";
      REG_CAL_B1: return "CAL_B1";
      REG_CAL_SELECT: return "CAL_SELECT";
      REG_STATUS: return "STATUS";
      REG_SUBBANDS: return "SUBBANDS";
      REG_DROPPED: return "DROPPED";
      default: return $sformatf("0x%07h", address);
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      shadow[address] = reset_value(address);
    end
  endfunction

  function automatic logic [31:0] east_value(logic [31:0] address);
    if (east_memory.exists(address)) begin
      return east_memory[address];
    end
    return address ^ 32'h5A5A_0000;
  endfunction

  function automatic string access_kind(bit write);
    string kind;
    if (write) kind = "write";
    else kind = "read";
    return kind;
  endfunction

  function automatic string table_name(bit twiddle);
    string name;
    if (twiddle) name = "twiddle";
    else name = "window";
    return name;
  endfunction

  task automatic cfg_acquire();
    while (cfg_lock) @(negedge cfg_clk);
    cfg_lock = 1'b1;
  endtask

  function automatic void cfg_release();
    cfg_lock = 1'b0;
  endfunction

  // One four-phase transfer with the lock held. It starts at the next cfg_clk negedge outside
  // reset and is abandoned, as a requester in the same domain would abandon it, on cfg_rst_n.
  task automatic cfg_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit completed, input bit at_edge = 1'b0);
    int waited;
    completed = 1'b0;
    rdata = '0;
    if (!(at_edge && cfg_active())) begin
      do @(negedge cfg_clk); while (!cfg_active());
    end

    if (address[31:28] != 4'd0) begin
      east_expected.push_back('{write, {address[31:28] - 4'd1, address[27:0]}, wdata});
    end
    cfg_in_req = 1'b1;
    cfg_in_we = write;
    cfg_in_addr = address;
    cfg_in_wdata = wdata;
    cfg_request_cycle = cycle;
    cfg_request_cfg_cycle = cfg_cycle;

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_in_req = 1'b0;
        return;
      end
      if (cfg_in_ack) break;
      waited++;
      if (waited > cfg_timeout) begin
        fail($sformatf("register port: no cfg_in_ack %0d cfg_clk cycles after a %s of 0x%08h",
                       waited, access_kind(write), address));
        cfg_in_req = 1'b0;
        return;
      end
    end
    rdata = cfg_in_rdata;
    cfg_in_req = 1'b0;
    cfg_in_we = random_word();
    cfg_in_addr = random_word();
    cfg_in_wdata = random_word();
    if (write && address[31:28] == 4'd0 && address < REGISTER_COUNT) begin
      shadow[address] = wdata & field_mask(int'(address));
    end

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) break;
      if (!cfg_in_ack) break;
      waited++;
      if (waited > cfg_timeout) begin
        fail($sformatf("register port: cfg_in_ack still high %0d cycles after the request fell", waited));
        return;
      end
    end
    completed = 1'b1;
  endtask

  task automatic register_access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit completed);
    cfg_acquire();
    cfg_transfer(write, address, wdata, rdata, completed);
    cfg_release();
  endtask

  task automatic register_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    register_access(1'b1, address, data, unused, completed);
    if (!completed) begin
      fail($sformatf("register write to %s did not complete", register_name(int'(address))));
    end
  endtask

  task automatic register_read(input logic [31:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, 32'h0, data, completed);
    if (!completed) begin
      fail($sformatf("register read of %s did not complete", register_name(int'(address))));
    end
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string context_text);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     context_text, register_name(address), value, expected, mask));
    end
  endtask

  // Register port, east side: a neighbour instance answers what arosa_ppe passes on

  int east_state = 0;
  int east_delay = 0;
  logic east_write = 1'b0;
  logic [31:0] east_address = '0;
  logic [31:0] east_wdata = '0;

  always @(negedge cfg_clk) begin : east_neighbour
    if (!cfg_rst_n) begin
      cfg_out_ack = 1'b0;
      east_state = 0;
      east_expected.delete();
    end else begin
      case (east_state)
        0: begin
          if (cfg_out_req && !cfg_out_ack && cfg_active()) begin
            east_write = cfg_out_we;
            east_address = cfg_out_addr;
            east_wdata = cfg_out_wdata;
            if (east_expected.size() == 0) begin
              fail($sformatf("cfg_out: unexpected %s of 0x%08h", access_kind(cfg_out_we), cfg_out_addr));
            end else begin
              east_access_t expected;
              expected = east_expected.pop_front();
              if (expected.write != cfg_out_we || expected.address != cfg_out_addr
                  || (expected.write && expected.data != cfg_out_wdata)) begin
                fail($sformatf("cfg_out: %s of 0x%08h data 0x%08h, expected %s of 0x%08h data 0x%08h",
                               access_kind(cfg_out_we), cfg_out_addr, cfg_out_wdata,
                               access_kind(expected.write), expected.address, expected.data));
              end
            end
            east_delay = random_below(4);
            east_state = 1;
          end
        end
        1: begin
          if (east_delay == 0) begin
            cfg_out_rdata = east_write ? random_word() : east_value(east_address);
            if (east_write) east_memory[east_address] = east_wdata;
            cfg_out_ack = 1'b1;
            east_state = 2;
          end else begin
            east_delay--;
          end
        end
        2: begin
          if (!cfg_out_req) begin
            east_delay = random_below(3);
            east_state = 3;
          end
        end
        default: begin
          if (east_delay == 0) begin
            cfg_out_ack = 1'b0;
            cfg_out_rdata = random_word();
            east_state = 0;
          end else begin
            east_delay--;
          end
        end
      endcase
    end
  end

  // Register port protocol

  bit cfg_checks_armed = 1'b0;
  logic in_req_last = 1'b0;
  logic in_we_last = 1'b0;
  logic in_ack_last = 1'b0;
  logic [31:0] in_rdata_last = '0;
  logic out_req_last = 1'b0;
  logic out_ack_last = 1'b0;
  logic out_we_last = 1'b0;
  logic [31:0] out_addr_last = '0;
  logic [31:0] out_wdata_last = '0;

  always @(negedge cfg_clk) begin : cfg_protocol
    if (cfg_ports_quiet()) begin
      if (cfg_in_ack) fail("cfg_in_ack high at or after the third cfg_clk edge of cfg_rst_n");
      if (cfg_out_req) fail("cfg_out_req high at or after the third cfg_clk edge of cfg_rst_n");
    end
    if (cfg_active() && cfg_checks_armed) begin
      if (cfg_in_ack && !in_ack_last && !in_req_last) begin
        fail("cfg_in_ack rose with no request");
      end
      if (!cfg_in_ack && in_ack_last && in_req_last) begin
        fail("cfg_in_ack fell while cfg_in_req was high");
      end
      if (cfg_in_ack && in_ack_last && !in_we_last && cfg_in_rdata !== in_rdata_last) begin
        fail($sformatf("cfg_in_rdata changed from 0x%08h to 0x%08h while cfg_in_ack was high",
                       in_rdata_last, cfg_in_rdata));
      end
      if (cfg_out_req && !out_req_last && out_ack_last) begin
        fail("cfg_out_req rose before cfg_out_ack fell");
      end
      if (out_req_last && !out_ack_last) begin
        if (!cfg_out_req) begin
          fail("cfg_out_req fell before cfg_out_ack");
        end else if (cfg_out_we !== out_we_last || cfg_out_addr !== out_addr_last
                     || cfg_out_wdata !== out_wdata_last) begin
          fail("cfg_out_we, cfg_out_addr or cfg_out_wdata changed while cfg_out_req waited");
        end
      end
    end
    cfg_checks_armed = cfg_active();
    in_req_last = cfg_in_req;
    in_we_last = cfg_in_we;
    in_ack_last = cfg_in_ack;
    in_rdata_last = cfg_in_rdata;
    out_req_last = cfg_out_req;
    out_ack_last = cfg_out_ack;
    out_we_last = cfg_out_we;
    out_addr_last = cfg_out_addr;
    out_wdata_last = cfg_out_wdata;
  end

  // Output readiness

  int pk_ready_percent = 100;
  int pk_stall_percent_x10 = 0;
  int pk_stall_max = 0;
  int pk_stall_left = 0;
  bit pk_hold_low = 1'b0;
  int out_ready_percent = 100;
  int out_stall_percent_x10 = 0;
  int out_stall_max = 0;
  int out_stall_left = 0;
  longint out_ready_low_cycle = -100;

  // Peak records

  bit records_open = 1'b0;
  bit records_subset = 1'b0;
  int record_group_limit = 0;
  int record_group = 0;
  int record_position = 0;
  int record_stored = 0;
  int record_skipped = 0;
  int records_taken = 0;
  longint records_dropped_total = 0;

  function automatic void take_record(logic [63:0] record);
    int group;
    records_taken++;
    if (!records_open || record_group >= record_group_limit) begin
      fail($sformatf("pk_data: unexpected record 0x%016h", record));
      return;
    end
    group = record_group;
    if (!records_subset) begin
      logic [63:0] expected;
      expected = record_at(record_position);
      if (record !== expected) begin
        fail($sformatf("pk_data: record %0d of sub-band %0d (tag 0x%03h) is 0x%016h, expected 0x%016h",
                       record_position - group_first[group], group, group_tag[group], record, expected));
      end
      record_position++;
      if (record_position > group_close[group]) begin
        record_group++;
        record_position = record_group < group_count ? group_first[record_group] : record_position;
      end
      return;
    end

    if (!record[63]) begin
      int found;
      found = -1;
      for (int index = record_position; index < group_close[group]; index++) begin
        if (record_at(index) == record) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("pk_data: record 0x%016h is not among the remaining peaks of sub-band %0d (tag 0x%03h)",
                       record, group, group_tag[group]));
        return;
      end
      record_skipped += found - record_position;
      record_position = found + 1;
      record_stored++;
    end else begin
      int stored;
      int dropped;
      stored = int'(record[53:42]);
      dropped = int'({record[41:36], record[35:30]});
      record_skipped += group_close[group] - record_position;
      records_dropped_total += dropped;
      if (record[62:54] != group_tag[group] || record[29:0] != 30'b0) begin
        fail($sformatf("pk_data: closing record 0x%016h for sub-band %0d, expected tag 0x%03h",
                       record, group, group_tag[group]));
      end
      if (stored != record_stored) begin
        fail($sformatf("pk_data: closing record of sub-band %0d counts %0d stored, %0d were sent",
                       group, stored, record_stored));
      end
      if (stored + dropped != group_total[group]) begin
        fail($sformatf("pk_data: closing record of sub-band %0d: %0d stored + %0d dropped, the sub-band has %0d peaks",
                       group, stored, dropped, group_total[group]));
      end
      if (dropped != record_skipped && !(dropped == 4095 && record_skipped > 4095)) begin
        fail($sformatf("pk_data: closing record of sub-band %0d counts %0d dropped, %0d peaks went missing",
                       group, dropped, record_skipped));
      end
      if (dropped > 0) begin
        note($sformatf("sub-band %0d (tag 0x%03h): %0d peaks stored, %0d dropped", group, group_tag[group],
                       stored, dropped));
      end
      record_group++;
      record_position = record_group < group_count ? group_first[record_group] : record_position;
      record_stored = 0;
      record_skipped = 0;
    end
  endfunction

  // Forwarded beats

  typedef struct packed {
    logic [8:0]  tag;
    logic [63:0] data;
    longint      accepted;
  } forward_t;

  forward_t forward_expected [$];
  bit forwards_open = 1'b0;
  int forwards_taken = 0;
  int latency_worst = 0;

  function automatic void take_forward(logic [8:0] tag, logic [63:0] data);
    forward_t expected;
    forwards_taken++;
    if (!forwards_open || forward_expected.size() == 0) begin
      fail($sformatf("sb_out: unexpected beat tag 0x%03h data 0x%016h", tag, data));
      return;
    end
    expected = forward_expected.pop_front();
    if (expected.tag != tag || expected.data != data) begin
      fail($sformatf("sb_out: beat tag 0x%03h data 0x%016h, expected tag 0x%03h data 0x%016h",
                     tag, data, expected.tag, expected.data));
    end
  endfunction

  // Peak port and stream output, sampled and driven at the clk negedge

  bit clk_checks_armed = 1'b0;
  bit clk_started = 1'b0;
  logic pk_valid_last = 1'b0;
  logic pk_ready_last = 1'b0;
  logic [63:0] pk_data_last = '0;
  logic out_valid_last = 1'b0;
  logic out_ready_last = 1'b0;
  logic [8:0] out_tag_last = '0;
  logic [63:0] out_data_last = '0;

  always @(negedge clk) begin : clk_ports
    if (pk_hold_low) begin
      pk_ready = 1'b0;
    end else if (pk_stall_left > 0) begin
      pk_stall_left--;
      pk_ready = 1'b0;
    end else if (pk_stall_max > 0 && random_below(1000) < pk_stall_percent_x10) begin
      pk_stall_left = 1 + random_below(pk_stall_max);
      pk_ready = 1'b0;
    end else begin
      pk_ready = random_below(100) < pk_ready_percent;
    end
    if (out_stall_left > 0) begin
      out_stall_left--;
      sb_out_ready = 1'b0;
    end else if (out_stall_max > 0 && random_below(1000) < out_stall_percent_x10) begin
      out_stall_left = 1 + random_below(out_stall_max);
      sb_out_ready = 1'b0;
    end else begin
      sb_out_ready = random_below(100) < out_ready_percent;
    end
    if (!sb_out_ready) out_ready_low_cycle = cycle;

    if (clk_ports_quiet()) begin
      if (sb_in_ready) fail("sb_in_ready high at or after the third clk edge of rst_n");
      if (sb_out_valid) fail("sb_out_valid high at or after the third clk edge of rst_n");
      if (pk_valid) fail("pk_valid high at or after the third clk edge of rst_n");
    end

    if (clk_active() && clk_checks_armed) begin
      if (pk_valid_last && !pk_ready_last) begin
        if (!pk_valid) fail("pk_valid fell before pk_ready took the record");
        else if (pk_data !== pk_data_last) fail("pk_data changed while pk_valid waited for pk_ready");
      end
      if (out_valid_last && !out_ready_last) begin
        if (!sb_out_valid) fail("sb_out_valid fell before sb_out_ready took the beat");
        else if (sb_out_data !== out_data_last || sb_out_tag !== out_tag_last) begin
          fail("sb_out_data or sb_out_tag changed while sb_out_valid waited for sb_out_ready");
        end
      end
    end

    // A beat is checked against the 3-cycle limit only when sb_out_ready has been high since well before it entered.
    if (clk_started && sb_out_valid && !(out_valid_last && !out_ready_last) && forward_expected.size() > 0) begin
      longint latency;
      latency = cycle - forward_expected[0].accepted;
      if (forward_expected[0].accepted - 8 > out_ready_low_cycle) begin
        if (latency > latency_worst) latency_worst = int'(latency);
        if (latency > 3) begin
          fail($sformatf("sb_out: beat tag 0x%03h appeared %0d cycles after it was accepted",
                         forward_expected[0].tag, latency));
        end
      end
    end

    // Outputs are judged only once the first reset has acted: before it they hold the power-up state.
    if (clk_active()) clk_started = 1'b1;
    if (clk_started && pk_valid && pk_ready) take_record(pk_data);
    if (clk_started && sb_out_valid && sb_out_ready) take_forward(sb_out_tag, sb_out_data);

    clk_checks_armed = clk_active();
    pk_valid_last = pk_valid;
    pk_ready_last = pk_ready;
    pk_data_last = pk_data;
    out_valid_last = sb_out_valid;
    out_ready_last = sb_out_ready;
    out_tag_last = sb_out_tag;
    out_data_last = sb_out_data;
  end

  // Stream input

  int stream_epoch = 0;
  bit stream_running = 1'b0;
  int gap_percent = 0;
  int gap_max = 0;
  int withdraw_percent = 0;
  int hold_position = -1;
  bit stream_held = 1'b0;
  int loads_accepted = 0;
  int loads_finished = 0;
  int segment_loads = 0;
  int segment_end = 0;
  int segment_groups = 0;
  bit config_issued [LOAD_CAPACITY];
  bit config_done [LOAD_CAPACITY];
  bit load_hold [LOAD_CAPACITY];
  longint load_offer_cycle [LOAD_CAPACITY];
  longint load_accept_cycle [LOAD_CAPACITY];
  longint load_end_cycle [LOAD_CAPACITY];
  int beats_accepted = 0;

  // Writes for load s, retried after a cfg_rst_n as software would retry them
  task automatic apply_config(input int load, input int epoch);
    for (int entry = 0; entry < config_count; entry++) begin
      if (config_when(entry) == load) begin
        bit completed;
        logic [31:0] unused;
        completed = 1'b0;
        while (!completed) begin
          cfg_acquire();
          if (epoch != stream_epoch) begin
            cfg_release();
            return;
          end
          cfg_transfer(1'b1, config_address(entry), config_data(entry), unused, completed);
          cfg_release();
        end
      end
    end
    if (epoch == stream_epoch) config_done[load] = 1'b1;
  endtask

  task automatic issue_config(input int load, input int epoch);
    if (load >= LOAD_CAPACITY || config_issued[load]) return;
    config_issued[load] = 1'b1;
    if (!config_present[load]) begin
      config_done[load] = 1'b1;
      return;
    end
    fork
      begin
        while (load_hold[load] && epoch == stream_epoch) @(negedge cfg_clk);
        apply_config(load, epoch);
      end
    join_none
  endtask

  task automatic drive_idle();
    sb_in_valid = 1'b0;
    sb_in_data = random_wide();
    sb_in_tag = random_word();
  endtask

  task automatic stream_beats(input int first, input int last, input int epoch);
    int load;
    load = -1;
    stream_running = 1'b1;
    for (int position = first; position < last; position++) begin
      logic [79:0] beat;
      bit own;
      bit starts;
      bit offered;
      int withdrawn;
      beat = beat_at(position);
      own = beat_own[position];
      starts = own && (load + 1 < load_count) && load_first_beat[load + 1] == position;

      // Writes that must land before this beat
      if (beat_apply[position] >= 0) begin
        issue_config(beat_apply[position], epoch);
        while (!config_done[beat_apply[position]] || load_hold[beat_apply[position]]) begin
          @(negedge clk);
          if (epoch != stream_epoch) begin
            stream_running = 1'b0;
            return;
          end
          drive_idle();
        end
      end
      if (starts && load_hold[load + 1]) begin
        while (load_hold[load + 1]) begin
          @(negedge clk);
          if (epoch != stream_epoch) begin
            stream_running = 1'b0;
            return;
          end
          drive_idle();
        end
      end

      while (position == hold_position) begin
        stream_held = 1'b1;
        @(negedge clk);
        if (epoch != stream_epoch) begin
          stream_held = 1'b0;
          stream_running = 1'b0;
          return;
        end
        drive_idle();
      end
      stream_held = 1'b0;

      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        repeat (1 + random_below(gap_max)) begin
          @(negedge clk);
          if (epoch != stream_epoch) begin
            stream_running = 1'b0;
            return;
          end
          drive_idle();
        end
      end

      offered = 1'b0;
      withdrawn = 0;
      forever begin
        @(negedge clk);
        if (epoch != stream_epoch) begin
          drive_idle();
          stream_running = 1'b0;
          return;
        end
        if (withdrawn > 0) begin
          withdrawn--;
          drive_idle();
          continue;
        end
        sb_in_valid = 1'b1;
        sb_in_data = beat[63:0];
        sb_in_tag = beat[72:64];
        if (starts && !offered) load_offer_cycle[load + 1] = cycle;
        offered = 1'b1;
        if (sb_in_ready) break;
        if (withdraw_percent > 0 && random_below(100) < withdraw_percent) withdrawn = 1 + random_below(3);
      end
      beats_accepted++;

      if (own) begin
        if (starts) begin
          load++;
          load_accept_cycle[load] = cycle + 1;
          loads_accepted = load + 1;
        end
        if (load >= 0 && load_last_beat[load] == position) begin
          load_end_cycle[load] = cycle + 1;
          loads_finished = load + 1;
          if (load + 1 < LOAD_CAPACITY && !config_filter_write[load + 1]) issue_config(load + 1, epoch);
        end
      end else begin
        forward_expected.push_back('{beat[72:64], beat[63:0], cycle + 1});
      end
    end
    @(negedge clk);
    if (epoch == stream_epoch) drive_idle();
    stream_running = 1'b0;
  endtask

  // Segments: the first n own sub-bands of the case and the beats before the next one

  task automatic open_segment(input int loads);
    segment_loads = loads > load_count ? load_count : loads;
    segment_end = segment_loads < load_count ? load_first_beat[segment_loads] : beat_count;
    segment_groups = 0;
    for (int load = 0; load < segment_loads; load++) begin
      if (load_complete[load]) segment_groups++;
    end
    for (int load = 0; load < LOAD_CAPACITY; load++) begin
      config_issued[load] = 1'b0;
      config_done[load] = 1'b0;
      load_hold[load] = 1'b0;
      load_offer_cycle[load] = 0;
      load_accept_cycle[load] = 0;
      load_end_cycle[load] = 0;
    end
    config_issued[0] = 1'b1;
    config_done[0] = 1'b1;
    loads_accepted = 0;
    loads_finished = 0;
    beats_accepted = 0;
    records_open = 1'b1;
    record_group_limit = segment_groups;
    record_group = 0;
    record_position = 0;
    record_stored = 0;
    record_skipped = 0;
    records_dropped_total = 0;
    forward_expected.delete();
    forwards_open = 1'b1;
  endtask

  task automatic close_traffic();
    records_open = 1'b0;
    forward_expected.delete();
    forwards_open = 1'b0;
  endtask

  task automatic write_initial_config();
    for (int entry = 0; entry < config_count; entry++) begin
      if (config_when(entry) == 0) begin
        register_write(config_address(entry), config_data(entry));
      end
    end
  endtask

  task automatic start_stream();
    int epoch;
    epoch = stream_epoch;
    fork
      stream_beats(0, segment_end, epoch);
    join_none
    @(negedge clk);
  endtask

  task automatic abort_stream();
    stream_epoch++;
    while (stream_running) @(negedge clk);
  endtask

  // Waits until every expected record and forwarded beat has come out, then for a quiet spell.
  task automatic finish_segment(input int limit_cycles, input string context_text);
    longint start;
    longint progress;
    int last_taken;
    start = cycle;
    progress = cycle;
    last_taken = records_taken + forwards_taken + beats_accepted;
    while (stream_running || record_group < record_group_limit || forward_expected.size() > 0) begin
      @(negedge clk);
      if (records_taken + forwards_taken + beats_accepted != last_taken) begin
        last_taken = records_taken + forwards_taken + beats_accepted;
        progress = cycle;
      end
      if (cycle - progress > limit_cycles) begin
        fail($sformatf("%s: no progress for %0d cycles; %0d of %0d beats accepted, %0d of %0d sub-bands closed, %0d forwarded beats outstanding, sb_in_ready %b",
                       context_text, limit_cycles, beats_accepted, segment_end, record_group, record_group_limit,
                       forward_expected.size(), sb_in_ready));
        abort_stream();
        return;
      end
    end
    repeat (200) @(negedge clk);
    note($sformatf("%s: %0d sub-bands closed, %0d records, %0d forwarded beats, worst forward latency %0d, %0d-%0d cycles",
                   context_text, record_group, records_taken, forwards_taken, latency_worst, start, cycle));
  endtask

  // Tables

  logic [127:0] table_shadow [2][TABLE_WORDS];
  bit table_known [2][TABLE_WORDS];

  task automatic write_table_word(input bit twiddle, input int word, input logic [127:0] value);
    int base;
    base = twiddle ? TWIDDLE_BASE : WINDOW_BASE;
    for (int part = 0; part < 4; part++) begin
      register_write(base + 4 * word + part, value[32 * part +: 32]);
    end
    table_shadow[twiddle][word] = value;
    table_known[twiddle][word] = 1'b1;
  endtask

  task automatic read_table_word(input bit twiddle, input int word, output logic [127:0] value);
    int base;
    base = twiddle ? TWIDDLE_BASE : WINDOW_BASE;
    for (int part = 0; part < 4; part++) begin
      logic [31:0] data;
      register_read(base + 4 * word + part, data);
      value[32 * part +: 32] = data;
    end
  endtask

  task automatic check_table_word(input bit twiddle, input int word, input string context_text);
    logic [127:0] value;
    read_table_word(twiddle, word, value);
    if (value !== table_shadow[twiddle][word]) begin
      fail($sformatf("%s: %s word %0d reads 0x%032h, written 0x%032h", context_text,
                     table_name(twiddle), word, value, table_shadow[twiddle][word]));
    end
  endtask

  // Only words that differ from what the SRAMs hold are written.
  task automatic load_tables();
    int written;
    written = 0;
    for (int word = 0; word < TABLE_WORDS; word++) begin
      if (!table_known[0][word] || table_shadow[0][word] !== case_window[word]) begin
        write_table_word(1'b0, word, case_window[word]);
        written++;
      end
      if (!table_known[1][word] || table_shadow[1][word] !== case_twiddle[word]) begin
        write_table_word(1'b1, word, case_twiddle[word]);
        written++;
      end
    end
    note($sformatf("tables of case %s: %0d words written", case_name, written));
  endtask

  // Resets

  // Both edges of a pulse fall at a random point of the half cycle before a rising clock edge.
  task automatic pulse_rst_n(input int low_cycles);
    @(negedge clk);
    #(real'(random_below(90)) * clk_ns / 200.0 * 1ns);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    close_traffic();
    repeat (low_cycles - 3) @(negedge clk);
    #(real'(random_below(90)) * clk_ns / 200.0 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_rst_n(input int low_cycles);
    @(negedge cfg_clk);
    #(real'(random_below(90)) * cfg_ns / 200.0 * 1ns);
    cfg_rst_n = 1'b0;
    repeat (low_cycles) @(negedge cfg_clk);
    #(real'(random_below(90)) * cfg_ns / 200.0 * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_clk_release();
    while (!clk_active()) @(negedge clk);
  endtask

  task automatic wait_cfg_release();
    while (!cfg_active()) @(negedge cfg_clk);
  endtask

  // A beat that the reset values of the tag filter pass east, offered in the first cycle after R2
  task automatic probe_after_reset(input string context_text);
    logic [8:0] tag;
    logic [63:0] data;
    int waited;
    tag = 9'h1F8 | 9'(1 + random_below(7));
    data = random_wide();
    wait_clk_release();
    forwards_open = 1'b1;
    sb_in_valid = 1'b1;
    sb_in_tag = tag;
    sb_in_data = data;
    waited = 0;
    while (!sb_in_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("%s: a beat offered in the first cycle after release waited %0d cycles", context_text, waited));
        drive_idle();
        return;
      end
    end
    forward_expected.push_back('{tag, data, cycle + 1});
    @(negedge clk);
    drive_idle();
    if (waited > 0) note($sformatf("%s: first beat after release taken after %0d cycles", context_text, waited));
    while (forward_expected.size() > 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (forward_expected.size() > 0) fail($sformatf("%s: the beat offered after release never left on sb_out", context_text));
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    shadow_reset();
    wait_clk_release();
    wait_cfg_release();
  endtask

  // Case runs

  task automatic run_case_segment(input int loads, input string context_text, input int limit_cycles);
    open_segment(loads);
    write_initial_config();
    start_stream();
    finish_segment(limit_cycles, context_text);
  endtask

  task automatic check_counters(input int subbands, input longint dropped, input string context_text);
    expect_register(REG_SUBBANDS, subbands, 32'hFFFF_FFFF, context_text);
    expect_register(REG_DROPPED, dropped, 32'hFFFF_FFFF, context_text);
  endtask

  task automatic check_case_end(input string context_text);
    check_counters(segment_groups, records_dropped_total, context_text);
    for (int index = 0; index < 4; index++) begin
      expect_register(REG_CAL_A0 + index, expected_cal[index], 32'hFFFF_FFFF, context_text);
    end
    expect_register(REG_STATUS, {26'b0, expected_cal_drop, 5'b0}, 32'h27, context_text);
  endtask

  task automatic reset_between_cases();
    pulse_rst_n(8);
    shadow_reset();
    wait_clk_release();
    repeat (2) @(negedge cfg_clk);
  endtask

  // FIGURE subband_cycles counts only pairs whose second sub-band was held at the input, since only
  // then does the interval measure the block and not the stream. The first beat of the next sub-band
  // can be taken into the skid buffer before the banks are free, so the interval is taken both between
  // first beats and between last beats, and the larger one counts.
  task automatic report_throughput();
    logic [31:0] cap;
    int lanes;
    longint worst;
    longint worst_first;
    int measured;
    int limit;
    register_read(REG_CAP, cap);
    lanes = int'(cap[7:0]);
    $display("FIGURE lanes %0d", lanes);
    if (cap[31:16] != CAP_ID || (lanes != 2 && lanes != 4)) begin
      fail($sformatf("CAP reads 0x%08h", cap));
    end
    worst = 0;
    worst_first = 0;
    measured = 0;
    for (int load = 1; load < segment_loads; load++) begin
      if (load_complete[load - 1] && load_complete[load]
          && (load_accept_cycle[load] > load_offer_cycle[load] + 1
              || load_end_cycle[load] - load_accept_cycle[load] > BEATS_PER_SUBBAND + 1)) begin
        longint first_interval;
        longint last_interval;
        first_interval = load_accept_cycle[load] - load_accept_cycle[load - 1];
        last_interval = load_end_cycle[load] - load_end_cycle[load - 1];
        measured++;
        if (first_interval > worst_first) worst_first = first_interval;
        if (first_interval > worst) worst = first_interval;
        if (last_interval > worst) worst = last_interval;
      end
    end
    if (measured == 0) begin
      fail("subband_cycles: no own sub-band was held at the input, nothing measured");
      return;
    end
    $display("FIGURE subband_cycles %0d", worst);
    note($sformatf("subband_cycles from %0d sub-band pairs, largest interval between first beats %0d", measured, worst_first));
    limit = lanes > 0 ? 24576 / lanes + 5400 : 0;
    if (worst > limit) begin
      fail($sformatf("subband_cycles %0d is over the limit of %0d at %0d lanes", worst, limit, lanes));
    end
  endtask

  task automatic test_workload();
    load_case("workload");
    load_tables();
    $display("FIGURE load_end_ns %0.1f", now_ns());
    run_case_segment(load_count, "workload", 40000);
    report_throughput();
    check_case_end("workload");
  endtask

  task automatic test_cases(input string names [$]);
    foreach (names[index]) begin
      if (index > 0) reset_between_cases();
      load_case(names[index]);
      load_tables();
      run_case_segment(load_count, names[index], 40000);
      check_case_end(names[index]);
    end
  endtask

  task automatic test_backpressure();
    load_case("workload");
    load_tables();
    pk_ready_percent = 20;
    pk_stall_percent_x10 = 2;
    pk_stall_max = 3000;
    out_ready_percent = 60;
    out_stall_percent_x10 = 5;
    out_stall_max = 200;
    gap_percent = 10;
    gap_max = 6;
    withdraw_percent = 20;
    run_case_segment(3, "backpressure", 60000);
    check_counters(segment_groups, 0, "backpressure");
  endtask

  function automatic int load_cal_set(int load);
    int selected;
    selected = 0;
    for (int when = 0; when <= load; when++) begin
      for (int entry = 0; entry < config_count; entry++) begin
        if (config_when(entry) == when && int'(config_address(entry)) == REG_CAL_SELECT) begin
          selected = int'(config_data(entry) & 32'h1);
        end
      end
    end
    return selected;
  endfunction

  // With pk_ready held low from the start, the first sub-band's closing record cannot leave while it has more
  // peaks than the port and the interpolator hold, which we take to be at most PORT_SLACK entries. A sub-band
  // whose entries overflow the list leaves it full, so the next one must wait for its spectral phase.
  localparam int PORT_SLACK = 8;

  task automatic check_waiting_state(input string name);
    logic [31:0] status;
    logic [31:0] previous_value;
    logic [1:0] expected;
    int entries;
    int full_after;
    int last_set;
    int address;
    int polls;

    if (record_group != 0 || group_count == 0 || group_total[0] <= PORT_SLACK) begin
      fail($sformatf("%s: no sub-band is surely left waiting for pk_ready, the state cannot be checked", name));
      return;
    end
    entries = 0;
    full_after = -1;
    for (int group = 0; group < segment_groups && full_after < 0; group++) begin
      entries += group_total[group] + 1;
      if (entries > 256 + PORT_SLACK) full_after = group;
    end
    if (full_after < 0 && entries > 256) begin
      fail($sformatf("%s: %0d list entries may or may not fill the peak list, the state cannot be checked", name, entries));
      return;
    end

    // The list is full and a later sub-band must wait in the banks
    if (full_after >= 0 && full_after + 1 < segment_groups) begin
      for (int check = 0; check < 20; check++) begin
        register_read(REG_STATUS, status);
        if (status[0] !== 1'b1) begin
          fail($sformatf("%s: STATUS reads 0x%08h, but sub-band %0d should wait for room in the full peak list",
                         name, status, full_after + 1));
          return;
        end
        repeat (100) @(negedge clk);
      end
      return;
    end

    // Everything processed, so only the tag queue holds sets in use. The write goes to the last sub-band's set.
    expected = 2'b00;
    last_set = 0;
    for (int load = 0; load < load_count; load++) begin
      if (load_group[load] >= 0 && load_group[load] < segment_groups) begin
        expected[load_cal_set(load)] = 1'b1;
        last_set = load_cal_set(load);
      end
    end
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    if (status[0]) begin
      fail($sformatf("%s: STATUS 0x%08h still busy after the stream ended", name, status));
      return;
    end
    if (status[4:3] !== expected) begin
      fail($sformatf("%s: STATUS reads 0x%08h with %0d sub-bands waiting for pk_ready, expected sets in use %b",
                     name, status, segment_groups, expected));
    end
    address = last_set == 0 ? REG_CAL_B0 : REG_CAL_B1;
    register_read(address, previous_value);
    register_write(address, ~previous_value);
    expect_register(address, previous_value, 32'hFFFF_FFFF, "write to a set named only by the tag queue");
    expect_register(REG_STATUS, 32'h20, 32'h20, "cal_drop after a write to a queued set");
    register_write(REG_STATUS, 32'h20);
  endtask

  // The peak port is held until the input has been refused for longer than a sub-band takes,
  // or until well after the last beat went in.
  task automatic stalled_case(input string name, input int repeats, input bit expect_stall);
    longint stalled_since;
    longint ended_at;
    int taken_before;
    bit stalled;
    load_case(name);
    if (repeats > 1) repeat_case(repeats);
    load_tables();
    records_subset = 1'b1;
    pk_hold_low = 1'b1;
    open_segment(load_count);
    write_initial_config();
    taken_before = records_taken;
    start_stream();
    stalled_since = -1;
    ended_at = -1;
    stalled = 1'b0;
    forever begin
      @(negedge clk);
      if (!stream_running) begin
        if (ended_at < 0) ended_at = cycle;
        if (cycle - ended_at > 25000) break;
      end else if (sb_in_valid && !sb_in_ready) begin
        if (stalled_since < 0) stalled_since = cycle;
        if (cycle - stalled_since > 20000) begin
          stalled = 1'b1;
          break;
        end
      end else begin
        stalled_since = -1;
      end
    end
    if (expect_stall && !stalled) begin
      fail($sformatf("%s: with pk_ready low the input never stalled, all %0d sub-bands went in", name, loads_accepted));
    end
    note($sformatf("%s: pk_ready released with %0d of %0d sub-bands taken in%s", name, loads_accepted,
                   load_count, stalled ? ", the input refused for 20000 cycles" : ""));
    if (records_taken != taken_before) fail($sformatf("%s: records left while pk_ready was low", name));
    if (!stalled) check_waiting_state(name);
    pk_hold_low = 1'b0;
    finish_segment(60000, name);
    check_case_end(name);
  endtask

  task automatic test_overflow();
    stalled_case("dense_peaks", 1, 1'b0);
    reset_between_cases();
    stalled_case("quiet", 2, 1'b1);
    reset_between_cases();
    stalled_case("levels", 1, 1'b0);
  endtask

  task automatic test_restart();
    load_case("restart");
    load_tables();
    run_case_segment(load_count, "restart", 40000);
    check_case_end("restart");
  endtask

  // Registers

  task automatic check_reset_values(input string context_text);
    logic [31:0] value;
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      register_read(address, value);
      case (address)
        REG_CAP: begin
          if (value[31:16] != CAP_ID || value[15:8] != 8'h0 || (value[7:0] != 8'd2 && value[7:0] != 8'd4)) begin
            fail($sformatf("%s: CAP reads 0x%08h", context_text, value));
          end
        end
        REG_STATUS: begin
          if (value[5:0] != 6'b0) fail($sformatf("%s: STATUS reads 0x%08h", context_text, value));
        end
        REG_SUBBANDS, REG_DROPPED: begin
          if (value != 32'h0) fail($sformatf("%s: %s reads 0x%08h", context_text, register_name(address), value));
        end
        default: begin
          if ((value & field_mask(address)) != reset_value(address)) begin
            fail($sformatf("%s: %s reads 0x%08h, reset value 0x%08h", context_text, register_name(address),
                           value, reset_value(address)));
          end
        end
      endcase
    end
  endtask

  task automatic check_register_writes();
    logic [31:0] pattern;
    logic [31:0] cap;
    for (int address = REG_CTRL; address <= REG_CAL_SELECT; address++) begin
      pattern = 32'hA5C3_5A3C ^ (32'h0101_0101 * address);
      register_write(address, pattern);
      expect_register(address, pattern, field_mask(address), "register write");
      register_write(address, ~pattern);
      expect_register(address, ~pattern, field_mask(address), "register write");
      register_write(address, reset_value(address));
    end
    register_read(REG_CAP, cap);
    register_write(REG_CAP, ~cap);
    expect_register(REG_CAP, cap, 32'hFFFF_FFFF, "write to CAP");
    register_write(REG_SUBBANDS, 32'hFFFF_FFFF);
    expect_register(REG_SUBBANDS, 0, 32'hFFFF_FFFF, "write to SUBBANDS");
    register_write(REG_DROPPED, 32'hFFFF_FFFF);
    expect_register(REG_DROPPED, 0, 32'hFFFF_FFFF, "write to DROPPED");
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 0, 32'h3F, "write to STATUS");
    for (int address = REG_CTRL; address <= REG_CAL_SELECT; address++) begin
      expect_register(address, reset_value(address), field_mask(address), "after the write patterns");
    end
  endtask

  task automatic check_unlisted_addresses();
    int addresses [10] = '{'h014, 'h0FF, 'h800, 'hFFF, 'h1400, 'h1FFF, 'h2400, 'h3000, 'hFFF_0000, 'hFFF_FFFF};
    foreach (addresses[index]) begin
      register_write(addresses[index], random_word());
      expect_register(addresses[index], 0, 32'hFFFF_FFFF, "unlisted address");
    end
    for (int address = REG_CTRL; address <= REG_CAL_SELECT; address++) begin
      expect_register(address, shadow[address], field_mask(address), "after writes to unlisted addresses");
    end
    check_table_word(1'b0, 0, "after writes to unlisted addresses");
    check_table_word(1'b1, 0, "after writes to unlisted addresses");
  endtask

  // Write fields parked on the west pins with cfg_in_req low, also across a cfg_rst_n, must not reach a register.
  task automatic check_idle_bus();
    logic [31:0] saved_value;
    register_read(REG_NOISE_MIN, saved_value);
    cfg_acquire();
    @(negedge cfg_clk);
    cfg_in_req = 1'b0;
    cfg_in_we = 1'b1;
    cfg_in_addr = REG_NOISE_MIN;
    cfg_in_wdata = ~saved_value;
    repeat (40) @(negedge cfg_clk);
    pulse_cfg_rst_n(4);
    wait_cfg_release();
    repeat (40) @(negedge cfg_clk);
    cfg_in_we = random_word();
    cfg_in_addr = random_word();
    cfg_in_wdata = random_word();
    cfg_release();
    expect_register(REG_NOISE_MIN, saved_value, 32'hFFFF_FFFF, "write fields held with cfg_in_req low");
  endtask

  // The stream stops three beats short of a full load: the block is busy loading with its live set.
  task automatic check_held_load(input int load);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (!stream_held) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("the stream never reached beat %0d", hold_position));
        hold_position = -1;
        return;
      end
    end
    repeat (20) @(negedge clk);
    register_read(REG_STATUS, status);
    if (status[2:0] !== 3'b001 || status[3 + load_cal_set(load)] !== 1'b1) begin
      fail($sformatf("STATUS reads 0x%08h with sub-band %0d three beats short of complete", status, load));
    end
    hold_position = -1;
  endtask

  task automatic check_hop_accesses();
    int hops [4] = '{1, 2, 7, 15};
    int addresses [3] = '{REG_CTRL, REG_THRESH, 'h2005};
    logic [31:0] value;
    logic [31:0] data;
    foreach (hops[hop_index]) begin
      foreach (addresses[address_index]) begin
        logic [31:0] address;
        logic [31:0] passed;
        address = {4'(hops[hop_index]), 28'(addresses[address_index])};
        passed = {4'(hops[hop_index] - 1), 28'(addresses[address_index])};
        register_read(address, value);
        if (value !== east_value(passed)) begin
          fail($sformatf("hop read of 0x%08h returned 0x%08h, the east neighbour gave 0x%08h", address, value,
                         east_value(passed)));
        end
        data = random_word();
        register_write(address, data);
        register_read(address, value);
        if (value !== data) fail($sformatf("hop read of 0x%08h after a write returned 0x%08h, expected 0x%08h",
                                           address, value, data));
      end
    end
    if (east_expected.size() != 0) fail("cfg_out: hop accesses that never reached the east port");
    for (int address = REG_CTRL; address <= REG_CAL_SELECT; address++) begin
      expect_register(address, shadow[address], field_mask(address), "after hop accesses");
    end
  endtask

  // Parts 0 to 2 stage, part 3 writes the word.
  task automatic check_staging();
    logic [127:0] original;
    logic [127:0] changed;
    logic [127:0] value;
    int word;
    word = 200;
    original = table_shadow[1][word];
    changed = ~original;
    for (int part = 0; part < 3; part++) begin
      register_write(TWIDDLE_BASE + 4 * word + part, changed[32 * part +: 32]);
    end
    read_table_word(1'b1, word, value);
    if (value !== original) fail($sformatf("twiddle word %0d changed before part 3 was written: 0x%032h", word, value));
    register_write(TWIDDLE_BASE + 4 * word + 3, changed[127:96]);
    table_shadow[1][word] = changed;
    check_table_word(1'b1, word, "table staging");
    write_table_word(1'b1, word, original);
    check_table_word(1'b1, word, "table staging restored");
  endtask

  // During one pass: coefficient and calibration set writes while the FFT runs, then table accesses
  // in the spectral phase, all undone before the next sub-band's first beat.
  task automatic disturb_pass(input int pass);
    logic [31:0] saved [REGISTER_COUNT];
    logic [31:0] changed [REGISTER_COUNT];
    logic [31:0] status;
    int live_set;
    int idle_set;
    int phase_seen;
    int polls;
    int coefficients [10] = '{REG_CTRL, REG_THRESH, REG_NOISE_INIT, REG_NOISE_MIN, REG_PHASE_C0, REG_PHASE_C1,
                              REG_PHASE_C2, REG_ROT_Q_RE, REG_ROT_Q_IM, REG_CAL_SELECT};

    while (loads_finished < pass + 1) @(negedge clk);
    for (int address = 0; address < REGISTER_COUNT; address++) saved[address] = shadow[address];
    live_set = int'(saved[REG_CAL_SELECT][0]);
    idle_set = 1 - live_set;

    // Live set registers, written in the FFT
    foreach (coefficients[index]) begin
      changed[coefficients[index]] = saved[coefficients[index]] ^ 32'h0055_AA5A;
    end
    changed[REG_CTRL] = saved[REG_CTRL] ^ 32'h2;
    changed[REG_THRESH] = saved[REG_THRESH] ^ 32'h5;
    changed[REG_CAL_SELECT] = saved[REG_CAL_SELECT] ^ 32'h1;
    foreach (coefficients[index]) begin
      register_write(coefficients[index], changed[coefficients[index]]);
    end
    register_read(REG_STATUS, status);
    if (status[2:0] != 3'b011) begin
      note($sformatf("STATUS reads 0x%08h after the coefficient writes, not busy in the FFT of pass %0d", status, pass));
    end
    check_table_word(1'b0, 17, "window read in the FFT");

    // Calibration sets, while the live set still names one of them
    register_read(REG_STATUS, status);
    if (status[2:0] != 3'b011 || !status[3 + live_set]) begin
      fail($sformatf("STATUS reads 0x%08h in the FFT of pass %0d, set %0d is in use", status, pass, live_set));
    end
    begin
      logic [31:0] previous_value;
      register_read(live_set == 0 ? REG_CAL_A0 : REG_CAL_A1, previous_value);
      register_write(live_set == 0 ? REG_CAL_A0 : REG_CAL_A1, ~previous_value);
      expect_register(live_set == 0 ? REG_CAL_A0 : REG_CAL_A1, previous_value, 32'hFFFF_FFFF, "write to the set in use");
      expect_register(REG_STATUS, 32'h20, 32'h20, "cal_drop after a write to the set in use");
      register_write(REG_STATUS, 32'h20);
      expect_register(REG_STATUS, 32'h0, 32'h20, "cal_drop after a write of 1 to bit 5");
    end
    if (!status[3 + idle_set]) begin
      logic [31:0] previous_value;
      register_read(idle_set == 0 ? REG_CAL_B0 : REG_CAL_B1, previous_value);
      register_write(idle_set == 0 ? REG_CAL_B0 : REG_CAL_B1, ~previous_value);
      expect_register(idle_set == 0 ? REG_CAL_B0 : REG_CAL_B1, ~previous_value, 32'hFFFF_FFFF, "write to the idle set");
      expect_register(REG_STATUS, 32'h0, 32'h20, "cal_drop after a write to the idle set");
      register_write(idle_set == 0 ? REG_CAL_B0 : REG_CAL_B1, previous_value);
    end else begin
      note($sformatf("STATUS 0x%08h: set %0d is still named by the tag queue, idle set write skipped", status, idle_set));
    end

    // Table accesses in the spectral phase
    register_read(REG_STATUS, status);
    phase_seen = int'(status[2:1]);
    polls = 0;
    while (phase_seen != 2 && polls < 400) begin
      register_read(REG_STATUS, status);
      phase_seen = int'(status[2:1]);
      polls++;
    end
    if (phase_seen != 2) begin
      fail($sformatf("STATUS never showed the spectral phase during pass %0d", pass));
    end else begin
      check_table_word(1'b1, 200, "twiddle read in the spectral phase");
      check_table_word(1'b0, 255, "window read in the spectral phase");
      write_table_word(1'b1, 65, table_shadow[1][65]);
      write_table_word(1'b0, 3, table_shadow[0][3]);
    end
    foreach (coefficients[index]) begin
      expect_register(coefficients[index], changed[coefficients[index]], field_mask(coefficients[index]),
                      "coefficient written in a pass");
    end

    foreach (coefficients[index]) begin
      register_write(coefficients[index], saved[coefficients[index]]);
    end
    load_hold[pass + 1] = 1'b0;
  endtask

  task automatic test_registers();
    check_reset_values("after reset");
    check_register_writes();
    check_hop_accesses();
    load_case("workload");
    load_tables();
    for (int word = 0; word < TABLE_WORDS; word += 51) begin
      check_table_word(1'b0, word, "table read-back");
      check_table_word(1'b1, word, "table read-back");
    end
    check_table_word(1'b0, 255, "table read-back");
    check_table_word(1'b1, 255, "table read-back");
    check_staging();
    check_unlisted_addresses();
    check_idle_bus();

    // The third sub-band is the first in absorption mode.
    open_segment(4);
    write_initial_config();
    load_hold[3] = 1'b1;
    hold_position = load_first_beat[1] + BEATS_PER_SUBBAND - 3;
    start_stream();
    check_held_load(1);
    disturb_pass(2);
    finish_segment(40000, "registers");
    check_counters(segment_groups, 0, "registers");
    expect_register(REG_STATUS, 32'h0, 32'h7, "after the last sub-band");

    // Resets across a crossing at the functional cfg_clk period
    sweep_rst_n_crossing();
    sweep_cfg_rst_n_crossing(1'b0);
    pulse_rst_n(8);
    wait_clk_release();
    shadow_reset();
    check_reset_values("after traffic and a rst_n");
  endtask

  // Resets in each cycle of a register access crossing

  bit background_completed = 1'b0;
  logic [31:0] background_written = '0;

  task automatic start_background_write(input logic [31:0] address, input logic [31:0] data);
    background_completed = 1'b0;
    background_written = data;
    fork
      begin
        logic [31:0] unused;
        bit completed;
        register_access(1'b1, address, data, unused, completed);
        background_completed = completed;
      end
    join_none
    @(negedge cfg_clk);
    while (!cfg_in_req) @(negedge clk);
  endtask

  // Pulses cfg_rst_n at the next cfg_clk negedge and holds the lock from the moment the abandoned
  // access lets go of it, so that the caller's access starts in the first cycle after R2.
  task automatic cfg_reset_and_acquire();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join_none
    cfg_acquire();
    wait_cfg_release();
  endtask

  task automatic sweep_rst_n_crossing();
    longint span;
    logic [31:0] value;
    register_write(REG_NOISE_MIN, 32'h55);
    span = cycle - cfg_request_cycle;
    for (int offset = 0; offset <= span + 2; offset++) begin
      start_background_write(REG_NOISE_MIN, random_word());
      while (cycle < cfg_request_cycle + offset) @(negedge clk);
      pulse_rst_n(8);
      wait_clk_release();
      register_read(REG_NOISE_MIN, value);
      if (!background_completed) begin
        fail($sformatf("rst_n %0d cycles into a write: the write never completed", offset));
      end
      if (value !== background_written && value !== reset_value(REG_NOISE_MIN)) begin
        fail($sformatf("rst_n %0d cycles into a write of 0x%08h: NOISE_MIN reads 0x%08h", offset,
                       background_written, value));
      end
      register_write(REG_NOISE_MIN, ~background_written);
      expect_register(REG_NOISE_MIN, ~background_written, 32'hFFFF_FFFF, "access after rst_n");
    end
    shadow_reset();
    note($sformatf("rst_n swept over %0d clk cycles of a register write", span + 3));
  endtask

  task automatic sweep_cfg_rst_n_crossing(input bit hop);
    longint span;
    logic [31:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    address = hop ? {4'd1, 28'(REG_THRESH)} : 32'(REG_THRESH);
    mask = hop ? 32'hFFFF_FFFF : 32'hF;
    register_write(address, 32'h9);
    span = cfg_cycle - cfg_request_cfg_cycle;
    for (int offset = 0; offset <= span + 1; offset++) begin
      logic [31:0] written;
      bit completed;
      start_background_write(address, random_word() & mask);
      repeat (offset) @(negedge cfg_clk);
      cfg_reset_and_acquire();
      written = random_word() & mask;
      cfg_transfer(1'b1, address, written, value, completed, 1'b1);
      if (!completed) begin
        fail($sformatf("cfg_rst_n at cycle %0d of an access: the write in the first cycle after release failed", offset));
      end
      cfg_transfer(1'b0, address, 32'h0, value, completed);
      cfg_release();
      if ((value & mask) !== written) begin
        fail($sformatf("cfg_rst_n at cycle %0d of an access with hop count %0d: read 0x%08h after writing 0x%08h",
                       offset, hop, value, written));
      end
    end
    if (hop) note($sformatf("cfg_rst_n swept over %0d cfg_clk cycles of a passed-on write", span + 2));
    else note($sformatf("cfg_rst_n swept over %0d cfg_clk cycles of a local write", span + 2));
  endtask

  task automatic sweep_both_crossing();
    longint span;
    logic [31:0] value;
    register_write(REG_NOISE_INIT, 32'h77);
    span = cycle - cfg_request_cycle;
    for (int offset = 0; offset <= span; offset++) begin
      start_background_write(REG_NOISE_INIT, random_word());
      while (cycle < cfg_request_cycle + offset) @(negedge clk);
      fork
        pulse_rst_n(8);
        pulse_cfg_rst_n(4);
      join
      wait_clk_release();
      wait_cfg_release();
      register_read(REG_NOISE_INIT, value);
      if (value !== reset_value(REG_NOISE_INIT) && value !== background_written) begin
        fail($sformatf("both resets %0d cycles into a write of 0x%08h: NOISE_INIT reads 0x%08h", offset,
                       background_written, value));
      end
      register_write(REG_NOISE_INIT, 32'(offset));
      expect_register(REG_NOISE_INIT, offset, 32'hFFFF_FFFF, "after both resets");
    end
    shadow_reset();
    note($sformatf("both resets swept over %0d clk cycles of a register write", span + 1));
  endtask

  // rst_n clears the staging register, so part 3 alone then writes zeros below it.
  task automatic check_staging_reset();
    logic [127:0] original;
    logic [127:0] expected;
    int word;
    word = 77;
    original = table_shadow[0][word];
    for (int part = 0; part < 3; part++) begin
      register_write(WINDOW_BASE + 4 * word + part, ~original[32 * part +: 32]);
    end
    pulse_rst_n(8);
    wait_clk_release();
    shadow_reset();
    expected = {~original[127:96], 96'b0};
    register_write(WINDOW_BASE + 4 * word + 3, expected[127:96]);
    table_shadow[0][word] = expected;
    check_table_word(1'b0, word, "part 3 written after rst_n cleared the staging register");
    write_table_word(1'b0, word, original);
  endtask

  // Waits for a point of the second sub-band picked by phase: 0 load, 1 FFT, 2 spectral.
  task automatic wait_phase(input int phase);
    logic [31:0] status;
    int polls;
    longint start;
    start = cycle;
    while ((phase == 0 ? loads_accepted : loads_finished) < 2) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("the second sub-band did not reach phase %0d within 60000 cycles", phase));
        return;
      end
    end
    if (phase == 0) begin
      repeat (50 + random_below(1900)) @(negedge clk);
      return;
    end
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (int'(status[2:1]) != phase && polls < 20000);
    if (int'(status[2:1]) != phase) fail($sformatf("STATUS never showed phase %0d", phase));
    repeat (random_below(phase == 1 ? 4000 : 1500)) @(negedge clk);
  endtask

  // The register port is kept idle across a reset in traffic, so that no write of the old stream lands after it.
  task automatic reset_in_traffic(input bit both, input string context_text);
    cfg_acquire();
    if (both) begin
      fork
        pulse_rst_n(8);
        pulse_cfg_rst_n(4);
      join_none
      @(negedge clk);
    end else begin
      pulse_rst_n(8);
    end
    abort_stream();
    shadow_reset();
    cfg_release();
    pk_hold_low = 1'b0;
    probe_after_reset(context_text);
    wait_cfg_release();
  endtask

  // Twiddle read abandoned by cfg_rst_n
  // The write in the first cycle after release may wait for the abandoned read, but it must leave
  // both tables as they were.
  task automatic abandon_table_read();
    logic [31:0] status;
    logic [31:0] value;
    bit completed;
    int twiddle_word;
    int polls;
    longint start;

    // Wait for the FFT phase
    twiddle_word = 131;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (status[2:1] != 2'd1 && polls < 4000);
    if (status[2:1] != 2'd1) begin
      fail("abandoned table read: STATUS never showed the FFT phase");
      return;
    end

    // The first read completes at a stage drain, and the second then waits a whole stage for the next one.
    register_read(TWIDDLE_BASE + 4 * twiddle_word + 1, value);
    register_read(REG_STATUS, status);
    if (status[2:1] != 2'd1) begin
      fail($sformatf("abandoned table read: STATUS reads 0x%08h after a twiddle read, no longer in the FFT", status));
      return;
    end

    // Second read, left waiting
    background_completed = 1'b0;
    fork
      begin
        logic [31:0] unused;
        bit read_completed;
        register_access(1'b0, TWIDDLE_BASE + 4 * twiddle_word + 2, 32'h0, unused, read_completed);
        background_completed = read_completed;
      end
    join_none

    // cfg_rst_n while the read waits in the FFT
    @(negedge cfg_clk);
    while (!cfg_in_req) @(negedge clk);
    repeat (8) @(negedge cfg_clk);
    cfg_reset_and_acquire();

    // Write in the first cycle after release
    start = cycle;
    cfg_transfer(1'b1, REG_NOISE_MIN, shadow[REG_NOISE_MIN], value, completed, 1'b1);
    cfg_release();

    // Checks
    if (background_completed) begin
      fail("abandoned table read: the twiddle read completed across cfg_rst_n");
    end
    if (!completed) begin
      fail("abandoned table read: the NOISE_MIN write in the first cycle after release did not complete");
    end
    note($sformatf("the write after an abandoned twiddle read took %0d cycles", cycle - start));
    expect_register(REG_NOISE_MIN, shadow[REG_NOISE_MIN], 32'hFFFF_FFFF, "write after an abandoned twiddle read");
    check_table_word(1'b0, REG_NOISE_MIN / 4, "window after a register write that followed an abandoned twiddle read");
    check_table_word(1'b1, REG_NOISE_MIN / 4, "twiddle after a register write that followed an abandoned twiddle read");
    check_table_word(1'b1, twiddle_word, "twiddle word of an abandoned read");
  endtask

  task automatic test_resets();
    int first_phase;
    int second_phase;
    logic [31:0] value;
    bit completed;

    load_case("workload");
    load_tables();
    sweep_rst_n_crossing();
    sweep_cfg_rst_n_crossing(1'b0);
    sweep_cfg_rst_n_crossing(1'b1);
    sweep_both_crossing();
    check_staging_reset();

    first_phase = int'(seed % 3);
    second_phase = int'((seed + 1) % 3);

    // rst_n alone with a non-empty peak list
    pk_hold_low = 1'b1;
    open_segment(3);
    write_initial_config();
    start_stream();
    wait_phase(first_phase);
    note($sformatf("rst_n in phase %0d of the second sub-band, %0d records out", first_phase, records_taken));
    reset_in_traffic(1'b0, "rst_n in traffic");

    // cfg_rst_n alone while sub-bands run
    open_segment(2);
    write_initial_config();
    start_stream();
    while (loads_finished < 1) @(negedge clk);
    repeat (random_below(3000)) @(negedge clk);
    cfg_reset_and_acquire();
    cfg_transfer(1'b0, REG_CAP, 32'h0, value, completed, 1'b1);
    cfg_release();
    if (!completed || value[31:16] != CAP_ID) begin
      fail($sformatf("cfg_rst_n in a pass: CAP read in the first cycle after release gave 0x%08h", value));
    end
    abandon_table_read();
    finish_segment(40000, "cfg_rst_n in a pass");
    check_counters(segment_groups, 0, "after cfg_rst_n");

    // Both resets
    pk_hold_low = 1'b1;
    open_segment(3);
    write_initial_config();
    start_stream();
    wait_phase(second_phase);
    note($sformatf("both resets in phase %0d of the second sub-band", second_phase));
    reset_in_traffic(1'b1, "both resets in traffic");
    run_case_segment(2, "after both resets", 40000);
    check_counters(segment_groups, 0, "after both resets");
  endtask

  // Test selection

  initial begin : watchdog
    wait (options_ready);
    forever begin
      #(1us);
      if (now_ns() > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  initial begin : main
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cfg_ns=%f", cfg_ns));
    void'($value$plusargs("period_ns=%f", clk_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0) random_state = 1;
    cfg_timeout = int'(4000.0 * clk_ns / cfg_ns) + 64;
    for (int word = 0; word < TABLE_WORDS; word++) begin
      table_known[0][word] = 1'b0;
      table_known[1][word] = 1'b0;
    end
    shadow_reset();
    case (test_name)
      "workload", "registers": watchdog_ns = 2.0e6;
      default: watchdog_ns = 1.0e6;
    endcase
    $display("test %s seed %0d clk %0.5f ns cfg_clk %0.3f ns", test_name, seed, clk_ns, cfg_ns);
    options_ready = 1'b1;

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "noise": begin
        names = '{"noise_only", "rising_floor", "absorption_noise", "levels"};
        test_cases(names);
      end
      "threshold": begin
        names = '{"threshold", "calibration"};
        test_cases(names);
      end
      "backpressure": test_backpressure();
      "overflow": test_overflow();
      "registers": test_registers();
      "restart": test_restart();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

// DR-2 check, unit clock gate open in reset
// It is bound only in the white-box build (AROSA_PPE_WHITEBOX), because the sign-off's testbench
// runs may not reach inside the design and its netlists keep no ppe_clock_gate.
module ppe_clock_gate_reset_check (
  input logic clk,
  input logic rst,
  input logic gclk
);

  // Reset at the last clk edge, gated edge seen
  logic reset_at_edge = 1'b0;
  logic gate_passed = 1'b0;

  always @(posedge clk) reset_at_edge <= rst;
  always @(posedge gclk) gate_passed <= 1'b1;

  always @(negedge clk) begin
    if (reset_at_edge) begin
      assert (gate_passed)
        else $error("DR-2: %m: the clock gate stayed closed at a clk edge with its domain reset asserted");
    end
    gate_passed <= 1'b0;
  end

endmodule

`ifdef AROSA_PPE_WHITEBOX
bind ppe_clock_gate ppe_clock_gate_reset_check u_reset_open (.clk(clk), .rst(rst), .gclk(gclk));
`endif
