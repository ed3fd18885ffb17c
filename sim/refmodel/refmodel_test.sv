`timescale 1ps/1ps
// Reference model against the worked example of the specification, with mutants that must fail
module refmodel_test;
  import farend_pkg::*;
  import refmodel_pkg::*;

  int failures;

  function automatic tlp_item item(bit [31:0] words[$], int unsigned tclass);
    tlp_item t = new();
    t.dw = words;
    t.tclass = tclass;
    return t;
  endfunction

  // The host reads 512 bytes at 0x2000_0644 with requester ID 0x0300 and tag 0x12
  function automatic bridge_model example_model();
    bridge_model m = new();
    m.register_write(REG_PORT_BASE + 'h0, 32'h2000_0000);
    m.register_write(REG_PORT_BASE + 'h4, 32'h0);
    m.register_write(REG_PORT_BASE + 'h8, 32'h20FF_FFFC);
    m.register_write(REG_PORT_BASE + 'hC, 32'h0);
    void'(m.host_request(item('{32'h2000_0644, 32'h0, 32'h0300_0080, 32'h0000_0012}, 1)));
    void'(m.endpoint_request(0, item('{32'h2000_0644, 32'h0, 32'h0100_0080, 32'h0000_0005}, 1)));
    return m;
  endfunction

  function automatic tlp_item merged(bit [31:0] dw0, bit [31:0] dw1, bit [63:0] first_byte, int dwords,
                                     bit [31:0] dw2 = 32'h0001_0012);
    bit [31:0] words[$] = '{dw0, dw1, dw2, 32'h0};
    for (int w = 0; w < dwords; w++) begin
      bit [31:0] word;
      for (int b = 0; b < 4; b++) word[8*b +: 8] = initial_byte(0, 0, first_byte + 64'(4 * w + b));
      words.push_back(word);
    end
    return item(words, 2);
  endfunction

  // Completions of the example, in the order the specification lists them
  function automatic void example_completions(output tlp_item list[$]);
    list.delete();
    list.push_back(merged(32'h0200_0644, 32'h0300_000F, 64'h2000_0644, 15));
    list.push_back(merged(32'h01C4_0680, 32'h0300_0040, 64'h2000_0680, 64));
    list.push_back(merged(32'h40C4_0780, 32'h0300_0031, 64'h2000_0780, 49));
  endfunction

  // A run passes when the model's errors are as expected
  function automatic void judge(bridge_model m, string name, bit must_fail);
    m.finish();
    if ((m.errors != 0) != must_fail) begin
      failures++;
      $display("refmodel_test: %s: %0d errors, expected %s", name, m.errors, must_fail ? "some" : "none");
    end
    else $display("refmodel_test: %s: %s", name, must_fail ? {"caught: ", m.first_error} : "accepted");
  endfunction

  task automatic run(string name, int mutant, bit must_fail);
    bridge_model m = example_model();
    tlp_item list[$];
    example_completions(list);
    m.max_messages = 1;
    case (mutant)
      1: begin
        tlp_item first = list[0];
        list[0] = list[1];
        list[1] = first;
      end
      2: list[1].dw[0] = list[1].dw[0] + 32'h0004_0000;
      3: list[1].dw[0] = list[1].dw[0] + 32'h0000_0004;
      4: begin
        bit [31:0] word = list[2].dw[4];
        list[2].dw.delete(4);
        list[2].dw.push_back(word);
      end
      5: list[0].dw[2] = 32'h0002_0012;
      6: list[2].dw[0][30] = 1'b0;
      7: list.delete(2);
      8: begin
        list.delete();
        list.push_back(merged(32'h0200_0644, 32'h0300_002F, 64'h2000_0644, 47));
        list.push_back(merged(32'h0144_0700, 32'h0300_0040, 64'h2000_0700, 64));
        list.push_back(merged(32'h4044_0800, 32'h0300_0011, 64'h2000_0800, 17));
      end
      default: ;
    endcase
    foreach (list[k]) void'(m.host_completion(list[k]));
    judge(m, name, must_fail);
  endtask

  // Two reads of one port: the second may not overtake the first
  task automatic order_test();
    bridge_model m = example_model();
    tlp_item list[$];
    example_completions(list);
    m.max_messages = 1;
    void'(m.host_request(item('{32'h2000_1000, 32'h0, 32'h0300_0001, 32'h0000_0013}, 1)));
    void'(m.host_completion(merged(32'h4004_0000, 32'h0300_0001, 64'h2000_1000, 1, 32'h0001_0013)));
    if (m.errors == 0) begin
      failures++;
      $display("refmodel_test: overtaking completion accepted");
    end
    else $display("refmodel_test: overtaking completion caught: %s", m.first_error);
  endtask

  // A read parked at its cap on port 0 while a later read of another requester passes it. The
  // model follows the order of hand-off, so the passing read's completion may come first, but
  // a completion merged out of that order, a pass of a read that was not parked, or the
  // endpoint taking the reads in another order must each fail.
  task automatic parked_order_test(string name, int mutant, bit must_fail);
    bridge_model m = new();
    request_record held, passing;
    request_record none[$];
    request_record parked_list[$];
    m.max_messages = 1;
    m.track_handoff = 1;
    m.register_write(REG_PORT_BASE + 'h0, 32'h2000_0000);
    m.register_write(REG_PORT_BASE + 'h4, 32'h0);
    m.register_write(REG_PORT_BASE + 'h8, 32'h20FF_FFFC);
    m.register_write(REG_PORT_BASE + 'hC, 32'h0);
    held = m.host_request(item('{32'h2000_1000, 32'h0, 32'h0300_0001, 32'h0000_0020}, 1));
    passing = m.host_request(item('{32'h2000_2000, 32'h0, 32'h0400_0001, 32'h0000_0021}, 1));
    held.host_item.wire_order = 1;
    passing.host_item.wire_order = 2;
    m.parked(0, held);
    if (mutant != 2) parked_list.push_back(held);
    m.handoff(0, passing, parked_list, 10);
    m.handoff(0, held, none, 14);
    if (mutant == 3) begin
      void'(m.endpoint_request(0, item('{32'h2000_1000, 32'h0, 32'h0100_0001, 32'h0000_0005}, 1)));
      void'(m.endpoint_request(0, item('{32'h2000_2000, 32'h0, 32'h0100_0001, 32'h0000_0006}, 1)));
    end
    else begin
      void'(m.endpoint_request(0, item('{32'h2000_2000, 32'h0, 32'h0100_0001, 32'h0000_0006}, 1)));
      void'(m.endpoint_request(0, item('{32'h2000_1000, 32'h0, 32'h0100_0001, 32'h0000_0005}, 1)));
    end
    if (mutant == 1) begin
      void'(m.host_completion(merged(32'h4004_0000, 32'h0300_0001, 64'h2000_1000, 1, 32'h0001_0020)));
      void'(m.host_completion(merged(32'h4004_0000, 32'h0400_0001, 64'h2000_2000, 1, 32'h0001_0021)));
    end
    else begin
      void'(m.host_completion(merged(32'h4004_0000, 32'h0400_0001, 64'h2000_2000, 1, 32'h0001_0021)));
      void'(m.host_completion(merged(32'h4004_0000, 32'h0300_0001, 64'h2000_1000, 1, 32'h0001_0020)));
    end
    judge(m, name, must_fail);
  endtask

  initial begin
    run("example", 0, 0);
    run("swapped pieces", 1, 1);
    run("byte count off by 4", 2, 1);
    run("lower address off by 4", 3, 1);
    run("data from the next dword", 4, 1);
    run("wrong completer ID", 5, 1);
    run("request-completed bit missing", 6, 1);
    run("last completion missing", 7, 1);
    run("chunks on the unshifted grid", 8, 1);
    order_test();
    parked_order_test("read passing a parked read", 0, 0);
    parked_order_test("completion merged out of allocation order after a parked read", 1, 1);
    parked_order_test("read passing an earlier read that is not parked", 2, 1);
    parked_order_test("endpoint given the reads out of hand-off order", 3, 1);
    if (failures == 0) $display("TEST tb_refmodel PASS");
    else $display("TEST tb_refmodel FAIL: %0d checks of the reference model went wrong", failures);
    $finish;
  end

endmodule
