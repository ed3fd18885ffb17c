`timescale 1ps/1ps
// Shared tasks of the core developer testbenches
package tb_core_pkg;

  int passed;
  int failed;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  function automatic void summary();
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  function automatic bit [127:0] request(bit [3:0] kind, bit [63:0] address, int dwords,
                                         bit [15:0] requester_id, bit [7:0] tag);
    bit [127:0] d = '0;
    d[63:2]    = address[63:2];
    d[74:64]   = 11'(dwords);
    d[78:75]   = kind;
    d[95:80]   = requester_id;
    d[103:96]  = tag;
    d[123:121] = 3'd2;
    d[126:124] = 3'd1;
    return d;
  endfunction

endpackage
