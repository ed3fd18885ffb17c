// Cases of link faults, retraining, late pieces and idle completion latency
  task automatic run_fault_case(string name, output bit found);
    found = 1'b0;
  endtask
