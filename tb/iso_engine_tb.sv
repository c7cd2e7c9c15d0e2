// Isolation engine testbench

module iso_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int WORD = 48;
  localparam int MAX_LATENCY = 18;
  localparam int DRAIN_EDGES = 300;
  localparam int STIM_DEPTH = 65536;
  localparam int CAND_DEPTH = 16384;
  localparam int TRL_DEPTH = 4096;
  localparam int RSP_DEPTH = 4096;

  // Design ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_sof;
  logic in_sor;
  logic in_cfg;
  logic [127:0] in_data;
  logic [LANES-1:0] out_valid;
  logic [WORD*LANES-1:0] out_data;
  logic out_resp;
  logic out_eoe;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  iso_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_sor    (in_sor),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_resp  (out_resp),
    .out_eoe   (out_eoe),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case files
  logic [135:0] stim [STIM_DEPTH];
  logic [223:0] cand [CAND_DEPTH];
  logic [71:0] trl [TRL_DEPTH];
  logic [119:0] rsp [RSP_DEPTH];
  logic [31:0] meta [5];

  // Run settings
  string test_name;
  string folder;
  real period_ns;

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
  bit finished;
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

    // Read counts first
    $readmemh({folder, "meta.hex"}, meta);
    foreach (meta[i])
      if ((&meta[i]) !== 1'b0)
        fail({"cannot read 5 lines from ", folder, "meta.hex"});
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
    $readmemh({folder, "cand.hex"}, cand);
    if ((&cand[lines-1]) !== 1'b0 || (&cand[lines]) !== 1'b1)
      fail($sformatf("cand.hex does not hold the %0d lines that meta.hex gives", lines));

    lines = (trl_count > 0) ? trl_count : 1;
    $readmemh({folder, "trl.hex"}, trl);
    if ((&trl[lines-1]) !== 1'b0 || (&trl[lines]) !== 1'b1)
      fail($sformatf("trl.hex does not hold the %0d lines that meta.hex gives", lines));

    lines = (rsp_count > 0) ? rsp_count : 1;
    $readmemh({folder, "rsp.hex"}, rsp);
    if ((&rsp[lines-1]) !== 1'b0 || (&rsp[lines]) !== 1'b1)
      fail($sformatf("rsp.hex does not hold the %0d lines that meta.hex gives", lines));

    // Check reserved bits
    for (int i = 0; i < stim_count; i++)
      if (stim[i][135:133] !== 3'b000)
        fail($sformatf("stim.hex line %0d has reserved bits set", i));
    for (int i = 0; i < cand_count; i++)
      if (cand[i][223:220] !== 4'h0 || cand[i][195:192] === 4'h0)
        fail($sformatf("cand.hex line %0d has reserved bits set or no valid lane", i));
  endtask

  // Apply stim line k ahead of edge k
  task automatic drive(int line);
    logic [135:0] word;

    word = (line < stim_count) ? stim[line] : 136'h0;
    if (line >= stim_count)
      word[132] = 1'b1;
    rst_n = word[132];
    in_valid = word[131];
    in_sof = word[130];
    in_sor = word[129];
    in_cfg = word[128];
    in_data = word[127:0];
  endtask

  // Track reset from the stim rst_n bit
  task automatic track_reset(int edge_number);
    logic sampled;

    sampled = (edge_number < stim_count) ? stim[edge_number][132] : 1'b1;
    if (sampled === 1'b0) begin
      low_run++;
      since_low = 0;
    end else begin
      low_run = 0;
      since_low++;
    end

    // Arm the checks at the third low edge
    if (!armed && low_run == 3) begin
      armed = 1'b1;
      $display("edge %0d: reset has acted, outputs are checked from here", edge_number);
    end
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
          $display("  expected lane %0d %s", i, candidate_fields(lane_word(line[191:0], i)));
        if (out_valid[i])
          $display("  got      lane %0d %s", i, candidate_fields(lane_word(out_data, i)));
      end
      stop_failed();
    end
    for (int i = 0; i < LANES; i++)
      if (mask[i] && lane_word(out_data, i) !== lane_word(line[191:0], i))
        fail_mismatch($sformatf("%s lane %0d", label, i),
                      candidate_fields(lane_word(line[191:0], i)),
                      candidate_fields(lane_word(out_data, i)));

    if (current_edge - edge_t < latency_min)
      latency_min = current_edge - edge_t;
    if (current_edge - edge_t > latency_max)
      latency_max = current_edge - edge_t;
    cand_index++;
  endtask

  task automatic check_response();
    logic [119:0] line;
    int edge_r;
    string label;

    if (rsp_index >= rsp_count)
      fail($sformatf("response %s after the %0d expected", response_fields(out_data[2*WORD-1:0]), rsp_count));

    line = rsp[rsp_index];
    edge_r = int'(line[119:96]);
    label = $sformatf("response %0d (read at edge %0d)", rsp_index, edge_r);
    if (out_data[2*WORD-1:0] !== line[95:0])
      fail_mismatch(label, response_fields(line[95:0]), response_fields(out_data[2*WORD-1:0]));
    if (current_edge <= edge_r)
      fail({label, " left before its read"});
    rsp_index++;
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
    trl_index++;
  endtask

  // Judge the outputs of one edge
  task automatic check_edge();
    logic [LANES-1:0] carried;
    int kinds;

    if (!armed) begin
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

    // Check that idle lanes hold their word. The interface leaves out_data
    // open from the third edge with rst_n low, so the check pauses from there
    // until two edges after rst_n rises. The first two low edges are checked.
    if ((low_run > 0 && low_run < 3) || since_low > 2)
      for (int i = 0; i < LANES; i++)
        if (!carried[i] && lane_word(out_data, i) !== lane_word(previous_data, i))
          fail_mismatch($sformatf("idle lane %0d", i),
                        $sformatf("%h (held)", lane_word(previous_data, i)),
                        $sformatf("%h", lane_word(out_data, i)));
    previous_data = out_data;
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
    latency = -1;
    latency_min = MAX_LATENCY + 1000;
    latency_max = -1;
    first_trailer_edge = 0;
    last_trailer_edge = 0;
    current_edge = -1;
    low_run = 0;
    since_low = 0;
    armed = 1'b0;
    finished = 1'b0;
    previous_data = '0;
    stim_count = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "full";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!(period_ns > 0.0))
      fail("+period_ns must be positive");
    folder = {"tests/cases/", test_name, "/"};

    load_case();
    $display("case %s: %0d stim lines, %0d candidate edges, %0d trailers, %0d responses, period %0.3f ns",
             test_name, stim_count, cand_count, trl_count, rsp_count, period_ns);

    // Start the clock and the watchdog
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #((stim_count + DRAIN_EDGES + 100) * period_ns);
        fail("watchdog: the edge loop stalled");
      end
    join_none

    // Drive at 20% of the period after an edge, sample at 10%
    drive(0);
    for (int edge_number = 0; edge_number < stim_count + DRAIN_EDGES; edge_number++) begin
      @(posedge clk);
      current_edge = edge_number;
      track_reset(edge_number);
      #(period_ns * 0.1);
      check_edge();
      #(period_ns * 0.1);
      drive(edge_number + 1);
    end

    // Check that every expected item has left
    if (!armed)
      fail("reset never acted, no output was checked");
    if (cand_index < cand_count || trl_index < trl_count || rsp_index < rsp_count)
      fail($sformatf("watchdog: %0d edges after the last stim line, got %0d of %0d candidate edges, %0d of %0d trailers, %0d of %0d responses",
                     DRAIN_EDGES, cand_index, cand_count, trl_index, trl_count, rsp_index, rsp_count));

    $display("case %s: %0d candidate edges, %0d trailers and %0d responses matched",
             test_name, cand_index, trl_index, rsp_index);
    if (test_name == "full")
      report_figures();
    $display("BENCH PASS");
    $finish;
  end

endmodule
