// Issue-queue model behind the south port: occupancy per class and the credits it returns
module ifu_tb_credit
  import ifu_pkg::*;
  import ifu_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned edge_count,
  input  logic [3:0]      disp_int_valid,
  input  logic [3:0]      disp_fp_valid,
  input  logic [1:0]      disp_br_valid,
  output logic [2:0]      credit_int,
  output logic [2:0]      credit_fp,
  output logic [1:0]      credit_br
);

  credit_policy_e policy [3];
  int      occupancy [3];
  int      depth [3];
  int      return_limit [3];
  longint unsigned returned [3];

  initial begin
    for (int c = 0; c < 3; c++) begin
      policy[c] = CREDIT_FREE;
      occupancy[c] = 0;
      returned[c] = 0;
    end
    depth = '{INT_QUEUE_DEPTH, FP_QUEUE_DEPTH, BR_QUEUE_DEPTH};
    return_limit = '{7, 7, 3};
    credit_int = '0;
    credit_fp = '0;
    credit_br = '0;
  end

  function automatic void set_all(input credit_policy_e p);
    for (int c = 0; c < 3; c++)
      policy[c] = p;
  endfunction

  function automatic bit all_free();
    return policy[0] == CREDIT_FREE && policy[1] == CREDIT_FREE && policy[2] == CREDIT_FREE;
  endfunction

  function automatic int ones(input logic [3:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]);
  endfunction

  always @(posedge clk) begin
    int dispatched [3];
    int give [3];
    if (rst_n !== 1'b1) begin
      for (int c = 0; c < 3; c++)
        occupancy[c] = 0;
      credit_int <= '0;
      credit_fp <= '0;
      credit_br <= '0;
    end
    else begin
      dispatched[0] = ones(disp_int_valid);
      dispatched[1] = ones(disp_fp_valid);
      dispatched[2] = ones({2'b00, disp_br_valid});
      for (int c = 0; c < 3; c++) begin
        occupancy[c] += dispatched[c];
        if (occupancy[c] > depth[c])
          fail($sformatf("edge %0d: %s queue holds %0d ops, more than its %0d credits allow (dispatched %0d this cycle); dispatch must stop at an op whose class has no credit",
                         edge_count, class_name(2'(c)), occupancy[c], depth[c], dispatched[c]));
        case (policy[c])
          CREDIT_FREE:    give[c] = occupancy[c];
          CREDIT_HOLD:    give[c] = 0;
          CREDIT_RANDOM:  give[c] = random_range(0, occupancy[c]);
          CREDIT_SCARCE:  give[c] = (occupancy[c] == depth[c]) ? 1 : 0;
          default:        give[c] = (occupancy[c] > 0) ? 1 : 0;
        endcase
        if (give[c] > return_limit[c])
          give[c] = return_limit[c];
        occupancy[c] -= give[c];
        returned[c] += longint'(give[c]);
      end
      credit_int <= 3'(give[0]);
      credit_fp <= 3'(give[1]);
      credit_br <= 2'(give[2]);
    end
  end

endmodule
