  int passed = 0;
  int failed = 0;

  task automatic report(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s/%s", prefix, name);
    end else begin
      failed++;
      $display("FAIL %s/%s (%0d errors)", prefix, name, errors);
    end
    errors = 0;
  endtask
