  // Register, counter, histogram and error-path cases
  task automatic run_check_case(string name, output bit found);
    found = 1'b0;
  endtask
