// Shared state, error reporting and case-file parsing of the top-level testbench.
`timescale 1ns / 1ps

package tb_pkg;

  // ERRORS
  int errors = 0;
  int error_limit = 50;

  function automatic void tb_error(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == error_limit)
      $display("ERROR %0.1f ns: %0d errors, later ones are counted only", $realtime, errors);
  endfunction

  function automatic void tb_note(input string message);
    $display("NOTE  %0.1f ns: %s", $realtime, message);
  endfunction

  // SHARED STATE
  string   case_dir = "";
  bit      checks_armed = 1'b0;     // reset has ended, pins must be known
  logic [31:0] config_register [int];
  realtime seed_end [int];          // key {event, seed number}, time of the seed's last bit
  realtime reset_start = -1.0;      // last core or lane reset by the host
  realtime reset_end = -1.0;
  realtime lane_reset_start = -1.0; // last lane reset by the host
  realtime lane_reset_end = -1.0;
  real     deadline_margin_ns = -1.0;  // from the specification, through the runner

  localparam real LANE_SYMBOL_NS = 10.0;
  localparam real DEADLINE_NS = 2000.0;

  // The lane reset ends at the pins after its release synchronizer and the output pipeline.
  localparam real LANE_RESET_RELEASE_NS = 100.0;

  // A region may be lost to a core or lane reset if its seed had arrived before the reset
  // ended and its deadline had not passed when the reset began.
  function automatic bit lost_to_reset(input logic [79:0] header);
    int key;
    key = int'({header[76:65], header[64:63]});
    if (reset_start < 0.0 || !seed_end.exists(key))
      return 1'b0;
    return seed_end[key] <= reset_end && seed_end[key] + DEADLINE_NS >= reset_start;
  endfunction

  function automatic logic [31:0] register_value(input int address);
    if (config_register.exists(address))
      return config_register[address];
    return 32'h0;
  endfunction

  // CASE FILES
  // Every line of a case file is kept with its number, without comment and blanks.
  function automatic string clean_line(input string line);
    int first;
    int last;
    string text;
    text = line;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "#") begin
        text = text.substr(0, i - 1);
        break;
      end
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" ||
                             text[first] == "\n" || text[first] == "\r"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r"))
      last--;
    if (first > last)
      return "";
    return text.substr(first, last);
  endfunction

  function automatic bit read_case_file(input string name, ref string lines [$],
                                        ref int numbers [$]);
    int fd;
    int number;
    string line;
    string text;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      tb_error($sformatf("case file %s/%s is missing", case_dir, name));
      return 1'b0;
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      text = clean_line(line);
      if (text.len() != 0) begin
        lines.push_back(text);
        numbers.push_back(number);
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit is_hex(input string text, input int max_digits);
    if (text.len() == 0 || text.len() > max_digits)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [79:0] hex_value(input string text);
    logic [79:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      value = value << 4;
      if (text[i] >= "0" && text[i] <= "9")
        value[3:0] = 4'(int'(text[i]) - int'("0"));
      else if (text[i] >= "a" && text[i] <= "f")
        value[3:0] = 4'(int'(text[i]) - int'("a") + 10);
      else
        value[3:0] = 4'(int'(text[i]) - int'("A") + 10);
    end
    return value;
  endfunction

  // Splits a cleaned line at blanks.
  function automatic void split(input string line, ref string fields [$]);
    int start;
    fields.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (start >= 0)
          fields.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0)
        start = i;
    end
  endfunction

  function automatic void bad_line(input string name, input int number, input string line);
    tb_error($sformatf("%s line %0d is not understood: '%s'", name, number, line));
  endfunction

endpackage
