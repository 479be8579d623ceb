  // INPUT DRIVER
  bit input_paused = 0;

  always @(negedge clk) begin
    if (push_queue.size() != 0 && !input_paused) begin
      in_valid <= 1'b1;
      in_word <= push_queue[0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  always @(posedge clk)
    if (in_valid && in_ready)
      void'(push_queue.pop_front());

  // RESULTS
  int errors;
  int passed = 0;
  int failed = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 20)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  task automatic report(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // COLUMNS AND TABLE
  task automatic release_column(int event_number);
    @(negedge clk);
    col_event[event_number % 4] = EVENT_BITS'(event_number);
    col_live[event_number % 4] = 1'b1;
  endtask

  task automatic write_base(int bin, bin_base_t base);
    @(negedge clk);
    tbl_we = 1'b1;
    tbl_addr = 9'(bin);
    tbl_wdata = base;
    @(negedge clk);
    tbl_we = 1'b0;
    ref_base[bin] = base;
  endtask
