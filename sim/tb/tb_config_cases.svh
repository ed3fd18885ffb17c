// Cases of configuration changes in flight: enables, register writes and core resets
  task automatic run_config_case(string name, output bit found);
    found = 1'b0;
  endtask
