`timescale 1ps/1ps
// TLP builders for the one-link bit-level testbench
package linkit_pkg;
  import farend_pkg::*;

  localparam bit [31:0] ALL_ONES = 32'hFFFF_FFFF;

  // Requests
  function automatic tlp_item request(input bit [3:0] kind, input int length);
    tlp_item t = new();
    bit io = kind[1];
    int payload = (kind == 4'b0001) ? length : (kind == 4'b0011) ? 1 : 0;
    t.dw.push_back({$urandom} & 32'hFFFF_FFFC);
    t.dw.push_back(io ? 32'd0 : $urandom);
    t.dw.push_back({16'($urandom), 1'b0, kind, io ? 11'd1 : 11'(length)});
    t.dw.push_back({1'b0, 31'($urandom)});
    repeat (payload) t.dw.push_back($urandom);
    t.tclass = (kind == 4'b0001) ? 0 : 1;
    return t;
  endfunction

  function automatic tlp_item random_request(input int longest);
    int pick = $urandom_range(0, 99);
    int length = ($urandom_range(0, 9) < 7) ? $urandom_range(1, 16) : $urandom_range(1, longest);
    if (pick < 55) return request(4'b0001, length);
    if (pick < 85) return request(4'b0000, $urandom_range(1, 128));
    if (pick < 92) return request(4'b0011, 1);
    return request(4'b0010, 1);
  endfunction

  // Completions; error completions carry no data
  function automatic tlp_item completion(input int length);
    tlp_item t = new();
    bit [2:0] status = (length > 0) ? 3'b000 : (($urandom_range(0, 1) == 1) ? 3'b001 : 3'b100);
    t.dw.push_back({1'b0, 1'($urandom), 1'b0, 13'($urandom_range(1, 4096)), 4'd0, 10'($urandom), 2'b00});
    t.dw.push_back({16'($urandom), 1'b0, 1'($urandom), status, 11'(length)});
    t.dw.push_back({1'b0, 31'($urandom) & 31'h7EFF_FFFF});
    t.dw.push_back(32'd0);
    repeat (length) t.dw.push_back($urandom);
    t.tclass = 2;
    return t;
  endfunction

  function automatic tlp_item random_completion(input int longest);
    int length = ($urandom_range(0, 9) < 7) ? $urandom_range(0, 16) : $urandom_range(0, longest);
    return completion(length);
  endfunction

  // Payload words that follow a descriptor, -1 when it cannot be parsed
  function automatic int payload_words(input bit [31:0] dw[$], input bit is_completion);
    if (dw.size() < 4) return -1;
    if (is_completion) return (dw[1][10:0] > 64) ? -1 : int'(dw[1][10:0]);
    return request_payload_words(dw[2]);
  endfunction

  function automatic bit same_words(input bit [31:0] a[$], input bit [31:0] b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Resync words in the payload
  // A request keeps DW2 and DW3 off all ones and a completion keeps DW3 zero, so
  // the longest run of R words in the TLP is its 64 payload words.
  function automatic tlp_item resync_request();
    tlp_item t = new();
    t.dw.push_back(32'hFFFF_FFFC);
    t.dw.push_back(ALL_ONES);
    t.dw.push_back({16'hFFFF, 1'b1, 4'b0001, 11'd64});
    t.dw.push_back({1'b0, 7'h7F, 24'($urandom)});
    repeat (64) t.dw.push_back(ALL_ONES);
    t.tclass = 0;
    return t;
  endfunction

  function automatic tlp_item resync_completion();
    tlp_item t = new();
    t.dw.push_back({1'b0, 1'b1, 1'b0, 13'd256, 4'd0, 12'hFFC});
    t.dw.push_back({16'hFFFF, 1'b0, 1'b1, 3'b000, 11'd64});
    t.dw.push_back({1'b0, 6'h3F, 1'b0, 24'($urandom)});
    t.dw.push_back(32'd0);
    repeat (64) t.dw.push_back(ALL_ONES);
    t.tclass = 2;
    return t;
  endfunction

  // A TLP whose first six words are a whole, valid frame of sequence number
  // seq carrying one payload-less TLP. A receiver that took the word after a
  // shorter run of R words as a header position would accept it and deliver a
  // TLP that was never sent.
  function automatic tlp_item frame_image(input bit is_completion, input bit [9:0] seq);
    tlp_item t = new();
    bit [31:0] crc = ALL_ONES;
    bit [31:0] field = $urandom;
    t.dw.push_back({2'b01, seq, 10'h3FF, 2'b00, 4'd0, 4'd0});
    if (is_completion) begin
      field[31] = 1'b0;
      field[24] = 1'b0;
      field[15] = 1'b0;
      field[10:0] = '0;
      t.dw.push_back({1'b0, 15'($urandom), 1'b0, 1'b0, 3'b000, 11'd4});
      t.dw.push_back(field);
      t.dw.push_back(32'd0);
      t.dw.push_back(32'd0);
      t.tclass = 2;
    end else begin
      field[31] = 1'b0;
      field[14:0] = 15'd16;
      t.dw.push_back({$urandom} & 32'hFFFF_FFFC);
      t.dw.push_back({16'($urandom), 1'b0, 4'b0001, 11'd4});
      t.dw.push_back(field);
      t.dw.push_back({1'b0, 31'($urandom)});
      t.tclass = 0;
    end
    foreach (t.dw[i]) crc = crc_word(crc, t.dw[i]);
    t.dw.push_back(~crc);
    t.dw.push_back($urandom);
    t.dw.push_back($urandom);
    return t;
  endfunction

endpackage
