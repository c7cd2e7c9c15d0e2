// Pin observations of the models

package iso_probe_pkg;
  localparam int GATES = 15;
  localparam int MACROS = 7;

  // Gate numbers
  localparam int CG_STAGE = 0;
  localparam int CG_LINE = 1;
  localparam int CG_WINDOW = 2;
  localparam int CG_LANE = 3;
  localparam int CG_OUT = 7;
  localparam int CG_CFG = 8;
  localparam int GATE_LOW = 9;
  localparam int GATE_ODD = 10;
  localparam int GATE_EVEN = 11;
  localparam int GATE_LOW3 = 12;
  localparam int GATE_ODD3 = 13;
  localparam int GATE_EVEN3 = 14;

  // Macro numbers, line buffer k is LINE_BUFFER + k
  localparam int STATUS_MEMORY = 0;
  localparam int LINE_BUFFER = 1;

  localparam string GATE_NAMES [GATES] = '{
    "cg_stage", "cg_line", "cg_window", "cg_lane[0]", "cg_lane[1]", "cg_lane[2]", "cg_lane[3]",
    "cg_out", "cg_cfg", "u_gate_low", "u_gate_odd", "u_gate_even", "u_gate_low3", "u_gate_odd3",
    "u_gate_even3"};

  // Observations
  string gate_cells [$];
  string gate_path [GATES];
  string macro_path [MACROS];
  string duplicates;
  bit gate_rose [GATES];
  bit macro_rose [MACROS];
  logic macro_ce [MACROS];
  logic macro_we [MACROS];
  int sample;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Drop the escapes that a flat netlist puts around an instance name
  function automatic string plain(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != 8'h5c && path[i] != 8'h20)
        result = {result, path.substr(i, i)};
    return result;
  endfunction

  // Number a cell by its path. A dot is put after the path, so that the cell's
  // own name matches a part that ends in a dot.
  function automatic int gate_number(string path);
    string name;
    name = {plain(path), "."};
    foreach (GATE_NAMES[i])
      if (find(name, {(i < GATE_LOW) ? string'("u_clock_ctrl.") : string'("u_line_ctrl."), GATE_NAMES[i], ".u_icg."}) >= 0)
        return i;
    return -1;
  endfunction

  function automatic int macro_number(string path);
    string name;
    name = {plain(path), "."};
    if (find(name, "u_status_mem.u_sram.u_status.") >= 0)
      return STATUS_MEMORY;
    for (int k = 0; k < MACROS - LINE_BUFFER; k++)
      if (find(name, $sformatf("u_line_ctrl.g_buffer[%0d].u_buffer.u_line.", k)) >= 0)
        return LINE_BUFFER + k;
    return -1;
  endfunction

  function automatic void add_gate(int number, string path);
    if (gate_path[number] != "")
      duplicates = {duplicates, " ", plain(path)};
    gate_path[number] = plain(path);
  endfunction

  function automatic void add_macro(int number, string path);
    if (macro_path[number] != "")
      duplicates = {duplicates, " ", plain(path)};
    macro_path[number] = plain(path);
  endfunction
endpackage
