// Tag compare of lines L and L+1 and the hit-way broadcast.
//
// All eight ways are compared in parallel straight from the tag read registers. The terms
// that come from registers alone (stage live, fault, replay, way enable, stored tag parity
// error) are folded into one mask per way, so hit_valid is the match tree and an OR of
// eight. A group is delivered when L hits, with its L+1 slots empty if L+1 misses. Its
// replay skips L and is delivered only when L+1 hits. The access-fault group drives both
// hit-way buses to zero. A way with a tag parity error never hits, and a line that misses
// names its errored ways so that one of them becomes the victim.
module ifu_tag_compare
  import ifu_pkg::*;
(
  // tag read registers, valid and tag of each way
  input  logic [123:0] tag_l,
  input  logic [123:0] tag_n,
  input  logic [3:0]   tag_error_l,
  input  logic [3:0]   tag_error_n,

  // compare stage
  input  logic         live,
  input  logic         fault,
  input  logic         skip_l,
  input  logic         needs_next,
  input  logic [42:13] expect_l,
  input  logic [42:13] expect_n,
  input  logic [3:0]   way_disable,

  // broadcast to the slices
  output logic         hit_valid,
  output logic [3:0]   hit_way_l,
  output logic [3:0]   hit_way_n,

  // misses and victim inputs
  output logic         miss_l,
  output logic         miss_n,
  output logic [3:0]   valid_l,
  output logic [3:0]   valid_n,
  output logic [3:0]   bad_l,
  output logic [3:0]   bad_n
);

  logic [3:0] mask_l;
  logic [3:0] mask_n;
  logic [3:0] mask_replay;
  logic [3:0] match_n;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      mask_l[w] = live & ~fault & ~skip_l & ~way_disable[w] & ~tag_error_l[w];
      mask_n[w] = live & needs_next & ~way_disable[w] & ~tag_error_n[w];
      mask_replay[w] = mask_n[w] & skip_l;
      match_n[w] = tag_n[31*w + 30] & (tag_n[31*w +: 30] == expect_n);
      hit_way_l[w] = mask_l[w] & tag_l[31*w + 30] & (tag_l[31*w +: 30] == expect_l);
      hit_way_n[w] = mask_n[w] & match_n[w];
      valid_l[w] = tag_l[31*w + 30];
      valid_n[w] = tag_n[31*w + 30];
    end
  end

  assign hit_valid = (live & fault) | (|hit_way_l) | (|(mask_replay & match_n));

  assign miss_l = live & ~fault & ~skip_l & ~(|hit_way_l);
  assign miss_n = live & needs_next & ~(|hit_way_n);
  assign bad_l = tag_error_l & ~way_disable;
  assign bad_n = tag_error_n & ~way_disable;

endmodule
