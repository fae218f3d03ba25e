package tsu_setup_pkg;

  // triangle time, in cycles after the third position beat is accepted
  localparam int LIVE_LAST     = 35;
  localparam int OUTCOME_CYCLE = 8;
  localparam int PACK_CYCLE    = 34;

  // shared unit kinds
  localparam int UNIT_INT_MUL = 0;
  localparam int UNIT_FP_MUL  = 1;
  localparam int UNIT_FP_ADD  = 2;
  localparam int UNIT_RECIP   = 3;

  // integer multiplier operations
  localparam int IMUL_DX1_DY2 = 0;
  localparam int IMUL_DX2_DY1 = 1;
  localparam int IMUL_A0      = 2;
  localparam int IMUL_B0      = 3;
  localparam int IMUL_A1      = 4;
  localparam int IMUL_B1      = 5;
  localparam int IMUL_A2      = 6;
  localparam int IMUL_B2      = 7;

  // floating-point multiplier operations
  localparam int FMUL_P1     = 0;
  localparam int FMUL_P2     = 1;
  localparam int FMUL_P3     = 2;
  localparam int FMUL_P4     = 3;
  localparam int FMUL_DZDX   = 4;
  localparam int FMUL_DZDY   = 5;
  localparam int FMUL_Q1     = 6;
  localparam int FMUL_Q2     = 7;
  localparam int FMUL_OFFSET = 8;

  // floating-point adder operations
  localparam int FADD_DZ1    = 0;
  localparam int FADD_DZ2    = 1;
  localparam int FADD_NX     = 2;
  localparam int FADD_NY     = 3;
  localparam int FADD_S1     = 4;
  localparam int FADD_OFFSET = 5;
  localparam int FADD_S2     = 6;
  localparam int FADD_Z      = 7;

  localparam int RECIP_AREA = 0;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  function automatic int operation_count(int unit);
    case (unit)
      UNIT_INT_MUL: return 8;
      UNIT_FP_MUL:  return 9;
      UNIT_FP_ADD:  return 8;
      default:      return 1;
    endcase
  endfunction

  function automatic int unit_latency(int unit);
    case (unit)
      UNIT_INT_MUL: return 2;
      UNIT_FP_MUL:  return 3;
      UNIT_FP_ADD:  return 3;
      default:      return 5;
    endcase
  endfunction

  // issue cycles, the same for every K
  function automatic int issue_cycle(int unit, int operation);
    case (unit)
      UNIT_INT_MUL:
        case (operation)
          IMUL_DX1_DY2: return 4;
          IMUL_DX2_DY1: return 5;
          IMUL_A0:      return 6;
          IMUL_B0:      return 6;
          IMUL_A1:      return 7;
          IMUL_B1:      return 7;
          IMUL_A2:      return 8;
          default:      return 9;
        endcase
      UNIT_FP_MUL:
        case (operation)
          FMUL_P1:   return 6;
          FMUL_P2:   return 8;
          FMUL_P3:   return 9;
          FMUL_P4:   return 10;
          FMUL_DZDX: return 17;
          FMUL_DZDY: return 19;
          FMUL_Q1:   return 21;
          FMUL_Q2:   return 22;
          default:   return 23;
        endcase
      UNIT_FP_ADD:
        case (operation)
          FADD_DZ1:    return 3;
          FADD_DZ2:    return 5;
          FADD_NX:     return 12;
          FADD_NY:     return 14;
          FADD_S1:     return 25;
          FADD_OFFSET: return 26;
          FADD_S2:     return 28;
          default:     return 31;
        endcase
      default: return 10;
    endcase
  endfunction

  function automatic int ready_cycle(int unit, int operation);
    return issue_cycle(unit, operation) + unit_latency(unit);
  endfunction

  // operations that share a slot go to copies 0, 1, ... in table order
  function automatic int copy_of(int k, int unit, int operation);
    int copy;
    copy = 0;
    for (int earlier = 0; earlier < operation; earlier++)
      if (issue_cycle(unit, earlier) % k == issue_cycle(unit, operation) % k)
        copy++;
    return copy;
  endfunction

  function automatic int copy_count(int k, int unit);
    int count;
    count = 0;
    for (int operation = 0; operation < operation_count(unit); operation++)
      if (copy_of(k, unit, operation) + 1 > count)
        count = copy_of(k, unit, operation) + 1;
    return count;
  endfunction

  // value hold chains
  function automatic int hold_depth(int k, int ready, int last);
    return (last - ready) / k + 1;
  endfunction

  function automatic int hold_stage(int k, int ready, int cycle);
    return (cycle - ready) / k;
  endfunction

endpackage
