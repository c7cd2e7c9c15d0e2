// Isolation engine bench

module iso_engine_bench #(
  parameter int LANES = 4
) (
  output logic clk,
  output logic rst_n,
  output logic in_valid,
  output logic in_sof,
  output logic in_sor,
  output logic in_cfg,
  output logic [127:0] in_data,
  input  logic [LANES-1:0] out_valid,
  input  logic [48*LANES-1:0] out_data,
  input  logic out_resp,
  input  logic out_eoe,
  output logic scan_en,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  import iso_probe_pkg::*;

  localparam int WORD = 48;
  localparam int MAX_LATENCY = 18;
  localparam int DRAIN_EDGES = 300;
  localparam int STIM_DEPTH = 65536;
  localparam int CAND_DEPTH = 16384;
  localparam int TRL_DEPTH = 4096;
  localparam int RSP_DEPTH = 4096;
  localparam int EDGES = STIM_DEPTH + DRAIN_EDGES;
  localparam int SWEEP_EDGES = 256;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // Case files
  logic [143:0] stim [STIM_DEPTH];
  logic [223:0] cand [CAND_DEPTH];
  logic [71:0] trl [TRL_DEPTH];
  logic [119:0] rsp [RSP_DEPTH];
  logic [31:0] meta [5];
  logic [15:0] work [STIM_DEPTH];

  // Run settings
  string test_name;
  string cases;
  string folder;
  string expected_folder;
  real period_ns;
  real run_ns;
  real next_ns;

  int stim_count;
  int cand_count;
  int trl_count;
  int rsp_count;
  int model_latency;

  // Checker state
  int cand_index;
  int trl_index;
  int rsp_index;
  int latency;
  int latency_min;
  int latency_max;
  int first_trailer_edge;
  int last_trailer_edge;
  int current_edge;
  int low_run;
  int since_low;
  bit armed;
  bit shifted;
  bit finished;

  // Pin checker state
  bit forced [EDGES];
  bit sweeping [EDGES];
  bit unsettled [EDGES];
  int judge_from;
  bit gates_probed;
  int last_trailer_out;
  int rsp_left [RSP_DEPTH];
  bit rsp_lost [RSP_DEPTH];
  int rsp_closed;
  int lost_count;
  logic ce_before [MACROS];
  logic we_before [MACROS];
  logic [WORD*LANES-1:0] previous_data;
  event never;

  // Field decoders
  function automatic string candidate_fields(logic [WORD-1:0] word);
    return $sformatf("%h (et %0d iso %0d n %0d pass %0d degraded %0d he %0d row %0d phi %0d)",
                     word, word[12:0], word[24:13], word[30:25], word[31], word[32],
                     word[35:33], word[40:36], word[47:41]);
  endfunction

  function automatic string trailer_fields(logic [WORD-1:0] word);
    return $sformatf("%h (candidates %0d drops %0d aborted %0d cause %0d event %0d spare %h)",
                     word, word[9:0], word[19:10], word[20], word[22:21], word[30:23],
                     word[47:31]);
  endfunction

  function automatic string response_fields(logic [2*WORD-1:0] word);
    return $sformatf("%h (data %h address %h register %0d spare %h)",
                     word, word[63:0], word[71:64], word[72], word[95:73]);
  endfunction

  function automatic logic [WORD-1:0] lane_word(logic [WORD*LANES-1:0] data, int lane);
    return data[lane*WORD +: WORD];
  endfunction

  function automatic logic [WORD-1:0] expected_lane(logic [223:0] line, int lane);
    return line[lane*WORD +: WORD];
  endfunction

  // Lane gates beyond the lanes of the design do not exist
  function automatic bit gate_exists(int gate);
    return gate < CG_LANE || gate >= CG_LANE + 4 || gate - CG_LANE < LANES;
  endfunction

  function automatic int existing_gates();
    int count;
    count = 0;
    for (int g = 0; g < GATES; g++)
      count += int'(gate_exists(g));
    return count;
  endfunction

  // Stop the run. Some simulators end only after the current time step, so the
  // failing process waits on an event that never fires to keep the verdict last.
  task automatic stop_failed();
    finished = 1'b1;
    $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  task automatic fail(string message);
    if (finished)
      @(never);
    if (current_edge < 0)
      $display("%s", message);
    else
      $display("edge %0d: %s", current_edge, message);
    stop_failed();
  endtask

  task automatic fail_mismatch(string what, string expected, string got);
    if (finished)
      @(never);
    $display("edge %0d: %s differs", current_edge, what);
    $display("  expected %s", expected);
    $display("  got      %s", got);
    stop_failed();
  endtask

  // Read one case
  task automatic load_case();
    int lines;

    // Fill with ones first, so that a missing or short file leaves a line of ones
    foreach (meta[i]) meta[i] = '1;
    foreach (stim[i]) stim[i] = '1;
    foreach (cand[i]) cand[i] = '1;
    foreach (trl[i]) trl[i] = '1;
    foreach (rsp[i]) rsp[i] = '1;
    foreach (rsp_lost[i]) rsp_lost[i] = 1'b0;
    foreach (work[i]) work[i] = '1;

    // Read counts first
    $readmemh({expected_folder, "meta.hex"}, meta);
    foreach (meta[i])
      if ((&meta[i]) !== 1'b0)
        fail({"cannot read 5 lines from ", expected_folder, "meta.hex"});
    stim_count = meta[0];
    cand_count = meta[1];
    trl_count = meta[2];
    rsp_count = meta[3];
    model_latency = meta[4];
    if (stim_count < 1 || stim_count > STIM_DEPTH - 1)
      fail($sformatf("meta.hex gives %0d stim lines, the bench holds 1 to %0d", stim_count, STIM_DEPTH - 1));
    if (cand_count > CAND_DEPTH - 1)
      fail($sformatf("meta.hex gives %0d candidate lines, the bench holds %0d", cand_count, CAND_DEPTH - 1));
    if (trl_count > TRL_DEPTH - 1)
      fail($sformatf("meta.hex gives %0d trailer lines, the bench holds %0d", trl_count, TRL_DEPTH - 1));
    if (rsp_count > RSP_DEPTH - 1)
      fail($sformatf("meta.hex gives %0d response lines, the bench holds %0d", rsp_count, RSP_DEPTH - 1));

    // Read streams and check their lengths against the counts
    $readmemh({folder, "stim.hex"}, stim);
    if ((&stim[stim_count-1]) !== 1'b0 || (&stim[stim_count]) !== 1'b1)
      fail($sformatf("stim.hex does not hold the %0d lines that meta.hex gives", stim_count));

    lines = (cand_count > 0) ? cand_count : 1;
    $readmemh({expected_folder, "cand.hex"}, cand);
    if ((&cand[lines-1]) !== 1'b0 || (&cand[lines]) !== 1'b1)
      fail($sformatf("cand.hex does not hold the %0d lines that meta.hex gives", lines));

    lines = (trl_count > 0) ? trl_count : 1;
    $readmemh({expected_folder, "trl.hex"}, trl);
    if ((&trl[lines-1]) !== 1'b0 || (&trl[lines]) !== 1'b1)
      fail($sformatf("trl.hex does not hold the %0d lines that meta.hex gives", lines));

    lines = (rsp_count > 0) ? rsp_count : 1;
    $readmemh({expected_folder, "rsp.hex"}, rsp);
    if ((&rsp[lines-1]) !== 1'b0 || (&rsp[lines]) !== 1'b1)
      fail($sformatf("rsp.hex does not hold the %0d lines that meta.hex gives", lines));

    $readmemh({expected_folder, "work.hex"}, work);
    if ((&work[stim_count-1]) !== 1'b0 || (&work[stim_count]) !== 1'b1)
      fail($sformatf("work.hex does not hold the %0d lines that meta.hex gives", stim_count));

    // Check reserved bits
    for (int i = 0; i < stim_count; i++)
      if (stim[i][135] !== 1'b0)
        fail($sformatf("stim.hex line %0d has reserved bits set", i));
    if (stim[0][134] !== 1'b0)
      fail("stim.hex line 0 asks for a shift period, but no edge comes before it");
    for (int i = 0; i < cand_count; i++)
      if (cand[i][223:220] !== 4'h0 || cand[i][195:192] === 4'h0)
        fail($sformatf("cand.hex line %0d has reserved bits set or no valid lane", i));
    for (int i = 0; i < cand_count; i++)
      if (cand[i][195:192] >> LANES !== 4'h0 || cand[i][191:0] >> (WORD * LANES) !== '0)
        fail($sformatf("cand.hex line %0d has a candidate beyond the %0d lanes of the bench", i, LANES));
    for (int i = 0; i < stim_count; i++)
      if (work[i][11] !== 1'b0 || (work[i][8] === 1'b1 && work[i][7:0] > 8'd239) || work[i][15:12] >> LANES !== 4'h0)
        fail($sformatf("work.hex line %0d has reserved bits set, no event word or a seed beyond lane %0d", i, LANES - 1));
  endtask

  // Mark the edges that each reset forces and the edges of its status sweep. The reset after a
  // scan shift is counted from the first edge with scan_en low, and the tables do not apply
  // from the end of the shift up to the fourth edge of that reset.
  task automatic plan_resets();
    int low;
    bit after_shift;
    logic sampled;

    low = 0;
    after_shift = 1'b0;
    judge_from = -1;
    foreach (forced[i]) begin
      forced[i] = 1'b0;
      sweeping[i] = 1'b0;
      unsettled[i] = 1'b0;
    end
    for (int e = 0; e < stim_count + DRAIN_EDGES; e++) begin
      sampled = (e < stim_count) ? stim[e][132] : 1'b1;

      // Drop the plans of earlier resets from the first shift edge on
      if (shifting(e)) begin
        if (!shifting(e - 1))
          for (int j = e; j < EDGES; j++) begin
            forced[j] = 1'b0;
            sweeping[j] = 1'b0;
          end
        low = 0;
        after_shift = 1'b1;
        continue;
      end
      if (after_shift) begin
        if (shifting(e - 1) && sampled !== 1'b0)
          fail($sformatf("stim.hex line %0d ends a scan shift with rst_n high, so the engine is not defined after it", e));
        if (low < 3)
          unsettled[e] = 1'b1;
        else
          after_shift = 1'b0;
      end
      if (sampled === 1'b0) begin
        low++;
        if (low >= 3)
          forced[e] = 1'b1;
        if (low == 4 && judge_from < 0)
          judge_from = e;
      end else begin
        if (low >= 3) begin
          for (int j = e; j <= e + 2 && j < EDGES; j++)
            forced[j] = 1'b1;
          for (int j = e + 3; j <= e + SWEEP_EDGES + 2 && j < EDGES; j++)
            sweeping[j] = 1'b1;
        end
        low = 0;
      end
    end
    if (judge_from < 0)
      fail("rst_n is never low for four edges, so the gate and memory pins cannot be judged");
  endtask

  // Line fields of an edge
  function automatic bit shifting(int edge_number);
    return edge_number >= 0 && edge_number < stim_count && stim[edge_number][133] === 1'b1;
  endfunction

  function automatic real edge_period(int edge_number);
    return (edge_number > 0 && edge_number < stim_count && stim[edge_number][134] === 1'b1) ? SHIFT_PERIOD_NS : period_ns;
  endfunction

  // Apply stim line k ahead of edge k
  task automatic drive(int line);
    logic [143:0] word;

    word = (line < stim_count) ? stim[line] : 144'h0;
    if (line >= stim_count)
      word[132] = 1'b1;
    scan_in = word[143:136];
    scan_en = word[133];
    rst_n = word[132];
    in_valid = word[131];
    in_sof = word[130];
    in_sor = word[129];
    in_cfg = word[128];
    in_data = word[127:0];
  endtask

  // Track reset from the stim rst_n bit, counting only edges with scan_en low
  task automatic track_reset(int edge_number);
    logic sampled;

    sampled = (edge_number < stim_count) ? stim[edge_number][132] : 1'b1;
    if (shifting(edge_number)) begin
      if (!shifted)
        $display("edge %0d: scan shift, outputs are not checked until the third low edge of the reset after it", edge_number);
      shifted = 1'b1;
      low_run = 0;
      since_low = 0;
      return;
    end
    if (sampled === 1'b0) begin
      low_run++;
      since_low = 0;
    end else begin
      low_run = 0;
      since_low++;
    end
    if (shifted && low_run == 3) begin
      shifted = 1'b0;
      $display("edge %0d: reset after the scan shift has acted, outputs are checked again", edge_number);
    end

    // Arm the checks at the third low edge
    if (!armed && low_run == 3) begin
      armed = 1'b1;
      $display("edge %0d: reset has acted, outputs are checked from here", edge_number);
    end
    if (low_run == 3)
      settle_responses(edge_number - 2);
    if (armed && low_run == 1)
      $display("edge %0d: reset asserted", edge_number);
  endtask

  // Hold every candidate and trailer to one latency
  task automatic check_latency(string what, int measured, int expected_edge, string got);
    if (latency < 0) begin
      if (measured < 1 || measured > MAX_LATENCY) begin
        $display("edge %0d: %s latency %0d is outside 1 to %0d", current_edge, what, measured, MAX_LATENCY);
        $display("  got %s", got);
        stop_failed();
      end
      latency = measured;
      $display("edge %0d: latency %0d edges (model assumes %0d)", current_edge, latency, model_latency);
    end else if (measured != latency) begin
      $display("edge %0d: %s left early or late, due at edge %0d", current_edge, what, expected_edge + latency);
      $display("  got %s", got);
      stop_failed();
    end
  endtask

  task automatic check_candidates();
    logic [223:0] line;
    logic [LANES-1:0] mask;
    int edge_t;
    string label;

    if (cand_index >= cand_count) begin
      for (int i = 0; i < LANES; i++)
        if (out_valid[i])
          $display("  lane %0d %s", i, candidate_fields(lane_word(out_data, i)));
      fail($sformatf("candidates on out_valid %b after the %0d expected candidate edges", out_valid, cand_count));
    end

    line = cand[cand_index];
    edge_t = int'(line[219:196]);
    mask = line[192 +: LANES];
    label = $sformatf("candidate edge %0d (segment edge %0d)", cand_index, edge_t);

    // Check the timing, then the valid mask and every valid lane
    check_latency(label, current_edge - edge_t, edge_t,
                  $sformatf("out_valid %b, lane 0 %s", out_valid, candidate_fields(lane_word(out_data, 0))));
    if (out_valid !== mask) begin
      $display("edge %0d: %s valid mask differs", current_edge, label);
      $display("  expected %b", mask);
      $display("  got      %b", out_valid);
      for (int i = 0; i < LANES; i++) begin
        if (mask[i])
          $display("  expected lane %0d %s", i, candidate_fields(expected_lane(line, i)));
        if (out_valid[i])
          $display("  got      lane %0d %s", i, candidate_fields(lane_word(out_data, i)));
      end
      stop_failed();
    end
    for (int i = 0; i < LANES; i++)
      if (mask[i] && lane_word(out_data, i) !== expected_lane(line, i))
        fail_mismatch($sformatf("%s lane %0d", label, i),
                      candidate_fields(expected_lane(line, i)),
                      candidate_fields(lane_word(out_data, i)));

    if (current_edge - edge_t < latency_min)
      latency_min = current_edge - edge_t;
    if (current_edge - edge_t > latency_max)
      latency_max = current_edge - edge_t;
    cand_index++;
  endtask

  // Name a response that a reset has lost, when the word matches one
  function automatic string stale_note(logic [2*WORD-1:0] word);
    for (int i = rsp_index - 1; i >= 0; i--)
      if (rsp_lost[i] && rsp[i][95:0] === word)
        return $sformatf("; it is the response of read %0d (read at edge %0d), which the reset at edge %0d lost, and no response of a read before a reset may leave after it",
                         i, int'(rsp[i][118:96]), rsp_left[i] - 1);
    return "";
  endfunction

  task automatic check_response();
    logic [119:0] line;
    logic [2*WORD-1:0] word;
    int edge_r;
    string label;

    word = out_data[2*WORD-1:0];
    if (rsp_index >= rsp_count)
      fail($sformatf("response %s after the %0d expected%s", response_fields(word), rsp_count, stale_note(word)));

    line = rsp[rsp_index];
    edge_r = int'(line[118:96]);
    label = $sformatf("response %0d (read at edge %0d)", rsp_index, edge_r);
    if (word !== line[95:0]) begin
      if (stale_note(word) != "")
        $display("edge %0d: stale response %s%s", current_edge, response_fields(word), stale_note(word));
      fail_mismatch(label, response_fields(line[95:0]), response_fields(word));
    end
    if (current_edge <= edge_r)
      fail({label, " left before its read", stale_note(word)});
    rsp_left[rsp_index] = current_edge;
    rsp_index++;
  endtask

  // At the third low edge of a reset, every response of a read before its first low edge has
  // left or is lost. A certain one must have left, and an optional one still due is dropped.
  task automatic settle_responses(int low_edge);
    int edge_r;

    while (rsp_index < rsp_count && int'(rsp[rsp_index][118:96]) < low_edge) begin
      edge_r = int'(rsp[rsp_index][118:96]);
      if (rsp[rsp_index][119] !== 1'b1)
        fail($sformatf("response %0d (read at edge %0d) has not left by the second low edge of the reset at edge %0d, though its read came %0d edges before it",
                       rsp_index, edge_r, low_edge, low_edge - edge_r));
      $display("edge %0d: response %0d (read at edge %0d) lost to the reset at edge %0d",
               current_edge, rsp_index, edge_r, low_edge);
      rsp_lost[rsp_index] = 1'b1;
      rsp_left[rsp_index] = low_edge + 1;
      rsp_index++;
      lost_count++;
    end
  endtask

  task automatic check_trailer();
    logic [71:0] line;
    logic [WORD-1:0] word;
    int edge_e;
    string label;

    if (trl_index >= trl_count)
      fail($sformatf("trailer %s after the %0d expected", trailer_fields(out_data[WORD-1:0]), trl_count));

    line = trl[trl_index];
    edge_e = int'(line[71:48]);
    word = line[WORD-1:0];
    label = $sformatf("trailer %0d (event end edge %0d)", trl_index, edge_e);
    check_latency(label, current_edge - edge_e, edge_e, trailer_fields(out_data[WORD-1:0]));
    if (out_data[WORD-1:0] !== word)
      fail_mismatch(label, trailer_fields(word), trailer_fields(out_data[WORD-1:0]));

    $display("edge %0d: trailer %0d event %0d, %0d candidates, %0d drops, aborted %0d cause %0d",
             current_edge, trl_index, word[30:23], word[9:0], word[19:10], word[20], word[22:21]);
    if (trl_index == 0)
      first_trailer_edge = current_edge;
    last_trailer_edge = current_edge;
    last_trailer_out = current_edge;
    trl_index++;
  endtask

  // Judge the outputs of one edge
  task automatic check_edge();
    logic [LANES-1:0] carried;
    int kinds;

    if (!armed || shifted) begin
      previous_data = out_data;
      return;
    end

    if ($isunknown({out_valid, out_resp, out_eoe}))
      fail($sformatf("unknown control output: out_valid %b out_resp %b out_eoe %b", out_valid, out_resp, out_eoe));

    kinds = int'(|out_valid) + int'(out_resp) + int'(out_eoe);
    if (kinds > 1)
      fail($sformatf("two kinds of item in one edge: out_valid %b out_resp %b out_eoe %b", out_valid, out_resp, out_eoe));

    carried = '0;
    if (|out_valid) begin
      check_candidates();
      carried = out_valid;
    end
    if (out_resp) begin
      check_response();
      carried[1:0] = 2'b11;
    end
    if (out_eoe) begin
      check_trailer();
      carried[0] = 1'b1;
    end

    // Check that idle lanes hold their word. The third edge with rst_n low may
    // change out_data to any value, which every lane then keeps through the reset.
    if (low_run != 3)
      for (int i = 0; i < LANES; i++)
        if (!carried[i] && lane_word(out_data, i) !== lane_word(previous_data, i))
          fail_mismatch($sformatf("output hold: idle lane %0d%s", i, (low_run > 3 || (since_low > 0 && since_low <= 3)) ? string'(" through a reset") : string'("")),
                        $sformatf("%h (held)", lane_word(previous_data, i)),
                        $sformatf("%h", lane_word(out_data, i)));
    previous_data = out_data;
  endtask

  // Work of an edge from work.hex
  function automatic logic [15:0] work_at(int edge_number);
    return (edge_number >= 0 && edge_number < stim_count) ? work[edge_number] : 16'h0;
  endfunction

  function automatic bit registered(int edge_number);
    return edge_number >= 0 && edge_number < stim_count && stim[edge_number][131] === 1'b1 && !shifting(edge_number);
  endfunction

  function automatic bit accepted(int edge_number);
    logic [15:0] line;
    line = work_at(edge_number);
    return line[8];
  endfunction

  function automatic bit accepted_odd(int edge_number);
    logic [15:0] line;
    line = work_at(edge_number);
    return line[8] && line[0];
  endfunction

  function automatic logic [3:0] seeds(int edge_number);
    logic [15:0] line;
    line = work_at(edge_number);
    return line[15:12];
  endfunction

  // Read phase of a read-register gate, for the word accepted at W = edge - 4
  function automatic bit read_phase(int gate, int edge_number);
    logic [15:0] line;
    int row;
    int word;
    int first;

    line = work_at(edge_number - 4);
    if (!line[8])
      return 1'b0;
    row = int'(line[7:0]) / 10;
    word = int'(line[7:0]) % 10;
    first = (gate < GATE_LOW3) ? 6 : 4;
    case ((gate - GATE_LOW) % 3)
      0: return (row >= first && word % 2 == 1) || (row == first - 1 && word == 9);
      1: return row >= first && (word == 1 || word == 5);
      default: return (row >= first && (word == 3 || word == 7 || word == 9)) || (row == first - 1 && word == 9);
    endcase
  endfunction

  // A read is open from W+3 up to the edge after its response leaves. A response lost to a reset
  // counts as leaving at the second low edge, after which the reset forces the gate on.
  function automatic bit read_open(int edge_number);
    while (rsp_closed < rsp_index && rsp_left[rsp_closed] + 1 < edge_number)
      rsp_closed++;
    return rsp_closed < rsp_count && int'(rsp[rsp_closed][118:96]) + 3 <= edge_number;
  endfunction

  function automatic bit gate_allowed(int gate, int k);
    if (gate < GATE_LOW && forced[k])
      return 1'b1;
    case (gate)
      CG_STAGE:
        return sweeping[k] || registered(k - 1) || registered(k - 2) || registered(k - 3);
      CG_LINE:
        return accepted(k - 4) || seeds(k - 5) != 0;
      CG_WINDOW: begin
        for (int j = 5; j <= 9; j++)
          if (seeds(k - j) != 0)
            return 1'b1;
        return 1'b0;
      end
      CG_OUT:
        return seeds(k - model_latency) != 0 || seeds(k - model_latency - 1) != 0
               || k - last_trailer_out <= 1 || read_open(k);
      CG_CFG: begin
        logic [15:0] line;
        line = work_at(k - 2);
        return line[9] || line[10];
      end
      default: begin
        logic [3:0] lanes;
        if (gate >= GATE_LOW)
          return read_phase(gate, k);
        for (int j = 10; j <= 13; j++) begin
          lanes = seeds(k - j);
          if (lanes[gate - CG_LANE])
            return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  function automatic string gate_rule(int gate);
    string rows;
    string lead;

    rows = (gate < GATE_LOW3) ? "rows 6 to 23" : "rows 4 to 23";
    lead = (gate < GATE_LOW3) ? "word 9 of row 5" : "word 9 of row 3";
    case (gate)
      CG_STAGE: return "W+1 to W+3 of a registered word, R+3 to R+258 of the status sweep";
      CG_LINE: return "W+4 of a tower word accepted into an event, T+5 of a seeded segment";
      CG_WINDOW: return "T+5 to T+9 of a seeded segment";
      CG_OUT: return "T+14 and T+15 of a candidate, E and E+1 of a trailer, W+3 of a read up to the edge after its response or up to the third low edge of the reset that loses it";
      CG_CFG: return "W+2 of a register write or a start of event";
      GATE_LOW, GATE_LOW3: return {"W+4 of an odd word of ", rows, " or of ", lead};
      GATE_ODD, GATE_ODD3: return {"W+4 of word 1 or 5 of ", rows};
      GATE_EVEN, GATE_EVEN3: return {"W+4 of word 3, 7 or 9 of ", rows, " or of ", lead};
      default: return $sformatf("T+10 to T+13 of a seed given to lane %0d", gate - CG_LANE);
    endcase
  endfunction

  // Describe the recent stimulus for a failing pin rule
  function automatic string recent_work(int k);
    int last_word;
    int last_accepted;
    int last_seeded;
    int last_low;
    logic [15:0] line;
    string text;

    last_word = -1;
    last_accepted = -1;
    last_seeded = -1;
    last_low = -1;
    for (int e = k; e >= 0 && e > k - 400; e--) begin
      if (last_word < 0 && registered(e))
        last_word = e;
      if (last_accepted < 0 && accepted(e))
        last_accepted = e;
      if (last_seeded < 0 && seeds(e) != 0)
        last_seeded = e;
      if (last_low < 0 && e < stim_count && stim[e][132] === 1'b0)
        last_low = e;
    end
    text = $sformatf("last registered word at edge %0d", last_word);
    if (last_accepted >= 0) begin
      line = work_at(last_accepted);
      text = {text, $sformatf(", last accepted word at edge %0d (row %0d word %0d)", last_accepted,
                              int'(line[7:0]) / 10, int'(line[7:0]) % 10)};
    end else
      text = {text, ", no accepted word"};
    return {text, $sformatf(", last seeded segment at edge %0d, last rst_n low at edge %0d", last_seeded, last_low)};
  endfunction

  // Find every probed cell. A gate-level run whose netlist has its cells replaced by
  // their logic keeps only the macros, so there the gate table is judged for cg_stage
  // and cg_line at the macro clock pins alone.
  task automatic check_probes();
    foreach (macro_path[i])
      if (macro_path[i] == "")
        fail($sformatf("pin checks: no memory macro %s was found",
                       (i == STATUS_MEMORY) ? "u_status_mem.u_sram.u_status" : $sformatf("u_line_ctrl.g_buffer[%0d].u_buffer.u_line", i - LINE_BUFFER)));
    gates_probed = gate_cells.size() > 0;
    if (gates_probed)
      foreach (gate_path[i])
        if (gate_exists(i) && gate_path[i] == "")
          fail($sformatf("pin checks: no clock gate cell %s.%s.u_icg among the %0d clock gate cells", (i < GATE_LOW) ? string'("u_clock_ctrl") : string'("u_line_ctrl"), GATE_NAMES[i], gate_cells.size()));
        else if (!gate_exists(i) && gate_path[i] != "")
          fail($sformatf("pin checks: clock gate cell %s stands in an engine of %0d lanes", gate_path[i], LANES));
    if (duplicates != "")
      fail({"pin checks: more than one probe for the cells", duplicates});
    if (gates_probed)
      $display("edge %0d: gate and memory pin checks start on %0d gate cells and %0d macros", current_edge, existing_gates(), MACROS);
    else
      $display("edge %0d: memory pin checks start on %0d macros; no clock gate cell stands as an instance, so the gate table is judged for cg_stage and cg_line at the macro clock pins only",
               current_edge, MACROS);
  endtask

  // Hold each macro clock pin to the gate in front of it
  task automatic check_gate_behind(int k);
    if (macro_rose[STATUS_MEMORY] && gates_probed && !gate_rose[CG_STAGE])
      fail($sformatf("memory clocks: the clock pin of the status memory (%s) rose at an edge that cg_stage did not pass",
                     macro_path[STATUS_MEMORY]));
    for (int b = 0; b < MACROS - LINE_BUFFER; b++)
      if (macro_rose[LINE_BUFFER + b] && gates_probed && !gate_rose[CG_LINE])
        fail($sformatf("memory clocks: the clock pin of line buffer %0d (%s) rose at an edge that cg_line did not pass",
                       b, macro_path[LINE_BUFFER + b]));
  endtask

  // Judge a shift edge: every chip enable low in the cycle before it, and every gate cell open
  task automatic check_shift_pins(int k);
    foreach (ce_before[i])
      if (ce_before[i] !== 1'b0)
        fail($sformatf("memory enables: %s ce_in (%s) is %b before shift edge %0d, but every chip enable must be low while scan_en is high",
                       (i == STATUS_MEMORY) ? string'("status memory") : $sformatf("line buffer %0d", i - LINE_BUFFER),
                       macro_path[i], ce_before[i], k));
    if (gates_probed)
      for (int g = 0; g < GATES; g++)
        if (gate_exists(g) && !gate_rose[g])
          fail($sformatf("scan: %s (%s) did not pass the clock at a shift edge, but every clock gate is open while scan_en is high",
                         GATE_NAMES[g], gate_path[g]));
    check_gate_behind(k);
  endtask

  // Judge the gate cells and macro pins at one edge
  task automatic check_pins();
    int k;

    k = current_edge;
    if (k >= judge_from && shifting(k))
      check_shift_pins(k);
    else if (k >= judge_from && unsettled[k])
      check_gate_behind(k);
    else if (k >= judge_from) begin
      if (k == judge_from)
        check_probes();

      // Gate table of Clocking, gating and reset
      for (int g = 0; g < GATES; g++)
        if (gates_probed && gate_exists(g) && gate_rose[g] && !gate_allowed(g, k))
          fail($sformatf("gate table: %s (%s) passed the clock, but may pass only at %s%s; %s",
                         GATE_NAMES[g], gate_path[g], gate_rule(g),
                         (g < GATE_LOW) ? string'(", and from the third low edge of rst_n to R+2") : string'(""), recent_work(k)));

      // Memory enable table and the macro clock pins
      if (ce_before[STATUS_MEMORY] !== 1'b0 && !(registered(k - 1) || sweeping[k]))
        fail($sformatf("memory enables: status memory ce_in (%s) is %b before the edge, but may be high only at W+1 of a registered word or R+3 to R+258 of the status sweep; %s",
                       macro_path[STATUS_MEMORY], ce_before[STATUS_MEMORY], recent_work(k)));
      check_gate_behind(k);
      if (macro_rose[STATUS_MEMORY] && !gate_allowed(CG_STAGE, k))
        fail($sformatf("memory clocks: the clock pin of the status memory (%s) rose, but cg_stage may pass only at %s, and from the third low edge of rst_n to R+2; %s",
                       macro_path[STATUS_MEMORY], gate_rule(CG_STAGE), recent_work(k)));
      for (int b = 0; b < MACROS - LINE_BUFFER; b++) begin
        if (ce_before[LINE_BUFFER + b] !== 1'b0 && !accepted(k - 4))
          fail($sformatf("memory enables: line buffer %0d ce_in (%s) is %b before the edge, but may be high only at W+4 of a tower word accepted into an event; %s",
                         b, macro_path[LINE_BUFFER + b], ce_before[LINE_BUFFER + b], recent_work(k)));
        if (ce_before[LINE_BUFFER + b] !== 1'b0 && we_before[LINE_BUFFER + b] !== 1'b0 && !accepted_odd(k - 4))
          fail($sformatf("memory enables: line buffer %0d we_in (%s) is %b with ce_in before the edge, but may be high only at W+4 of an accepted odd word; %s",
                         b, macro_path[LINE_BUFFER + b], we_before[LINE_BUFFER + b], recent_work(k)));
        if (macro_rose[LINE_BUFFER + b] && !gate_allowed(CG_LINE, k))
          fail($sformatf("memory clocks: the clock pin of line buffer %0d (%s) rose, but cg_line may pass only at %s, and from the third low edge of rst_n to R+2; %s",
                         b, macro_path[LINE_BUFFER + b], gate_rule(CG_LINE), recent_work(k)));
      end
    end

    // Start the next edge with no pass seen
    foreach (gate_rose[g])
      gate_rose[g] = 1'b0;
    foreach (macro_rose[m])
      macro_rose[m] = 1'b0;
  endtask

  // Print the sustained workload figures
  task automatic report_figures();
    if (trl_index < 2)
      fail("full run has fewer than two trailers, event_cycles cannot be measured");
    if (cand_index < 1)
      fail("full run has no candidates, latency cannot be measured");
    $display("FIGURE event_cycles %0d",
             (last_trailer_edge - first_trailer_edge + (trl_index - 1) / 2) / (trl_index - 1));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  // Main sequence
  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_sor = 1'b0;
    in_cfg = 1'b0;
    in_data = '0;
    cand_index = 0;
    trl_index = 0;
    rsp_index = 0;
    lost_count = 0;
    latency = -1;
    latency_min = MAX_LATENCY + 1000;
    latency_max = -1;
    first_trailer_edge = 0;
    last_trailer_edge = 0;
    current_edge = -1;
    low_run = 0;
    since_low = 0;
    armed = 1'b0;
    shifted = 1'b0;
    finished = 1'b0;
    previous_data = '0;
    stim_count = 0;
    last_trailer_out = -10;
    rsp_closed = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "full";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!(period_ns > 0.0))
      fail("+period_ns must be positive");
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (LANES != 3 && LANES != 4)
      fail($sformatf("the bench has %0d lanes, but the engine takes 3 or 4", LANES));
    folder = {cases, "/", test_name, "/"};
    expected_folder = (LANES == 3) ? {folder, "three_lanes/"} : folder;

    load_case();
    plan_resets();
    $display("case %s: %0d stim lines, %0d candidate edges, %0d trailers, %0d responses from %s, %0d lanes, period %0.3f ns",
             test_name, stim_count, cand_count, trl_count, rsp_count, expected_folder, LANES, period_ns);

    // Start the clock and the watchdog. Edge k comes one period of line k after edge k-1,
    // with a 50% duty cycle, and edge 0 half a period after time 0.
    run_ns = 0.0;
    for (int e = 0; e < stim_count + DRAIN_EDGES; e++)
      run_ns += edge_period(e);
    fork
      begin
        #(edge_period(0) / 2.0);
        for (int e = 1; ; e++) begin
          clk = 1'b1;
          #(edge_period(e) / 2.0);
          clk = 1'b0;
          #(edge_period(e) / 2.0);
        end
      end
      begin
        #(run_ns + 100 * period_ns);
        fail("watchdog: the edge loop stalled");
      end
    join_none

    // Drive at 20% of the next period after an edge, sample at 10%
    drive(0);
    for (int edge_number = 0; edge_number < stim_count + DRAIN_EDGES; edge_number++) begin
      @(posedge clk);
      current_edge = edge_number;
      next_ns = edge_period(edge_number + 1);
      track_reset(edge_number);
      #(next_ns * 0.1);
      check_edge();
      check_pins();
      #(next_ns * 0.1);
      drive(edge_number + 1);

      // Sample the memory enables late in the cycle, as the macros see them at the next edge
      #(next_ns * 0.6);
      sample++;
      #(next_ns * 0.1);
      foreach (ce_before[i]) begin
        ce_before[i] = macro_ce[i];
        we_before[i] = macro_we[i];
      end
    end

    // Check that every expected item has left
    if (!armed)
      fail("reset never acted, no output was checked");
    if (cand_index < cand_count || trl_index < trl_count || rsp_index < rsp_count)
      fail($sformatf("watchdog: %0d edges after the last stim line, got %0d of %0d candidate edges, %0d of %0d trailers, %0d of %0d responses",
                     DRAIN_EDGES, cand_index, cand_count, trl_index, trl_count, rsp_index, rsp_count));

    $display("case %s: %0d candidate edges, %0d trailers and %0d responses matched, %0d optional responses lost to a reset",
             test_name, cand_index, trl_index, rsp_index - lost_count, lost_count);
    if (test_name == "full")
      report_figures();
    $display("BENCH PASS");
    $finish;
  end

endmodule
