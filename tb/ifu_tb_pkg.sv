// Shared testbench state: failure count, random numbers, op printing
package ifu_tb_pkg;
  import ifu_pkg::*;

  typedef enum int {STREAM_IDLE, STREAM_RUN, STREAM_FAULT, STREAM_DEAD} stream_mode_e;
  // scarce: one credit back only when the queue is full, so dispatch finds at most one credit of that class
  typedef enum int {CREDIT_FREE, CREDIT_HOLD, CREDIT_RANDOM, CREDIT_TRICKLE, CREDIT_SCARCE} credit_policy_e;

  bit trace_on = 0;
  int unsigned error_count = 0;
  int unsigned error_print_limit = 30;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("BENCH FAIL %s", message);
    else if (error_count == error_print_limit + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  // xorshift32, so that every simulator draws the same sequence
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  // uniform in [low, high]
  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // the op that an access-fault group carries
  function automatic op_t fault_op(input logic [63:0] address);
    op_t op;
    op = '0;
    op.op_class = CLASS_INT;
    op.fault = 1'b1;
    op.pc = address[12:2];
    return op;
  endfunction

  function automatic string class_name(input logic [1:0] op_class);
    case (op_class)
      2'd0: return "int";
      2'd1: return "fp";
      2'd2: return "br";
      default: return "empty";
    endcase
  endfunction

  function automatic string op_text(input op_t op);
    string flags;
    flags = "";
    if (op.fault)
      flags = {flags, " fault"};
    if (op.illegal)
      flags = {flags, " illegal"};
    return $sformatf("{pc %03x class %s%s opcode %02x f3 %0d f7 %02x rd %0d rs1 %0d rs2 %0d imm %08x raw %028x}",
                     op.pc, class_name(op.op_class), flags, op.opcode, op.funct3, op.funct7, op.rd, op.rs1, op.rs2,
                     op.imm, op);
  endfunction

endpackage
