// ==========================================================================
// pose_rom.sv     Microprogram of the pose unit
// ==========================================================================

// Each line issues at most one product on each multiplier. A register
// result is written six cycles after its line issues and can be read by the
// line issued in that cycle. An accumulator can be continued by the next
// line. The idle lines keep those distances.

module pose_rom
  import pose_pkg::*;
(
  input  logic [6:0] pc,
  output uop_t       uop
);

  always_comb begin
    case (pc)

      PC_IDLE:         uop = last(NOP);

      // --------------------------------------------------------------------
      // Integration of one record
      // --------------------------------------------------------------------

      // Increment, two products per component
      PC_INT + 7'd0:   uop = pair(S_Q0, S_ONE, S_Q1, S_DX, NEW0, PLUS, MINUS, D_NONE);
      PC_INT + 7'd1:   uop = pair(S_Q1, S_ONE, S_Q0, S_DX, NEW1, PLUS, PLUS, D_NONE);
      PC_INT + 7'd2:   uop = pair(S_Q2, S_DY, S_Q3, S_DZ, ON0, MINUS, MINUS, D_T0);
      PC_INT + 7'd3:   uop = pair(S_Q2, S_DZ, S_Q3, S_DY, ON1, PLUS, MINUS, D_T1);
      PC_INT + 7'd4:   uop = pair(S_Q2, S_ONE, S_Q0, S_DY, NEW0, PLUS, PLUS, D_NONE);
      PC_INT + 7'd5:   uop = pair(S_Q3, S_ONE, S_Q0, S_DZ, NEW1, PLUS, PLUS, D_NONE);
      PC_INT + 7'd6:   uop = pair(S_Q1, S_DZ, S_Q3, S_DX, ON0, MINUS, PLUS, D_T2);
      PC_INT + 7'd7:   uop = pair(S_Q1, S_DY, S_Q2, S_DX, ON1, PLUS, MINUS, D_T3);
      PC_INT + 7'd8:   uop = NOP;

      // Squared norm
      PC_INT + 7'd9:   uop = pair(S_T0, S_T0, S_T1, S_T1, NEW0, PLUS, PLUS, D_NONE);
      PC_INT + 7'd10:  uop = NOP;
      PC_INT + 7'd11:  uop = NOP;
      PC_INT + 7'd12:  uop = NOP;
      PC_INT + 7'd13:  uop = pair(S_T2, S_T2, S_T3, S_T3, ON0, PLUS, PLUS, D_V0);
      PC_INT + 7'd14:  uop = NOP;
      PC_INT + 7'd15:  uop = NOP;
      PC_INT + 7'd16:  uop = NOP;
      PC_INT + 7'd17:  uop = NOP;
      PC_INT + 7'd18:  uop = NOP;

      // Newton scale, 3/2 - n/2
      PC_INT + 7'd19:  uop = pair(S_THREE_HALVES, S_ONE, S_V0, S_MINUS_HALF, NEW0, PLUS, PLUS, D_V1);
      PC_INT + 7'd20:  uop = NOP;
      PC_INT + 7'd21:  uop = NOP;
      PC_INT + 7'd22:  uop = NOP;
      PC_INT + 7'd23:  uop = NOP;
      PC_INT + 7'd24:  uop = NOP;

      // Renormalized state
      PC_INT + 7'd25:  uop = single(S_T0, S_V1, D_Q0);
      PC_INT + 7'd26:  uop = single(S_T1, S_V1, D_Q1);
      PC_INT + 7'd27:  uop = single(S_T2, S_V1, D_Q2);
      PC_INT + 7'd28:  uop = single(S_T3, S_V1, D_Q3);
      PC_INT + 7'd29:  uop = NOP;
      PC_INT + 7'd30:  uop = NOP;
      PC_INT + 7'd31:  uop = NOP;
      PC_INT + 7'd32:  uop = NOP;
      PC_INT + 7'd33:  uop = NOP;

      // Track entry
      PC_INT + 7'd34:  uop = last(track(NOP, TRACK_WRITE, AT_SLOT));

      // --------------------------------------------------------------------
      // Restart at identity
      // --------------------------------------------------------------------

      PC_RST + 7'd0:   uop = single(S_ONE, S_ONE, D_Q0);
      PC_RST + 7'd1:   uop = clear(D_Q1);
      PC_RST + 7'd2:   uop = clear(D_Q2);
      PC_RST + 7'd3:   uop = clear(D_Q3);
      PC_RST + 7'd4:   uop = NOP;
      PC_RST + 7'd5:   uop = NOP;
      PC_RST + 7'd6:   uop = NOP;
      PC_RST + 7'd7:   uop = NOP;
      PC_RST + 7'd8:   uop = NOP;
      PC_RST + 7'd9:   uop = last(track(NOP, TRACK_WRITE, AT_SLOT));

      // --------------------------------------------------------------------
      // Row time of the first homography of a frame
      // --------------------------------------------------------------------

      PC_TAU + 7'd0:   uop = pair(S_ORIGIN, S_UNIT, S_LINE, S_STEP, NEW0, PLUS, PLUS, D_TAU);
      PC_TAU + 7'd1:   uop = NOP;
      PC_TAU + 7'd2:   uop = NOP;
      PC_TAU + 7'd3:   uop = NOP;
      PC_TAU + 7'd4:   uop = NOP;
      PC_TAU + 7'd5:   uop = last(NOP);

      // --------------------------------------------------------------------
      // Homography of one exposure row
      // --------------------------------------------------------------------

      // Entries i and i + 1
      PC_HOM + 7'd0:   uop = track(NOP, TRACK_READ, AT_ENTRY);
      PC_HOM + 7'd1:   uop = capture(track(NOP, TRACK_READ, AT_NEXT));

      // Interpolation, then the reference entry
      PC_HOM + 7'd2:   uop = pair(S_T0, S_WEIGHT_A, S_BW, S_WEIGHT_B, NEW0, PLUS, PLUS, D_T0);
      PC_HOM + 7'd3:   uop = pair(S_T1, S_WEIGHT_A, S_BX, S_WEIGHT_B, NEW0, PLUS, PLUS, D_T1);
      PC_HOM + 7'd4:   uop = pair(S_T2, S_WEIGHT_A, S_BY, S_WEIGHT_B, NEW0, PLUS, PLUS, D_T2);
      PC_HOM + 7'd5:   uop = track(pair(S_T3, S_WEIGHT_A, S_BZ, S_WEIGHT_B, NEW0, PLUS, PLUS, D_T3), TRACK_READ, AT_REF);

      // Row time of the next homography
      PC_HOM + 7'd6:   uop = pair(S_ORIGIN, S_UNIT, S_LINE, S_STEP, NEW0, PLUS, PLUS, D_TAU);
      PC_HOM + 7'd7:   uop = NOP;
      PC_HOM + 7'd8:   uop = NOP;

      // Relative rotation
      PC_HOM + 7'd9:   uop = pair(S_RW, S_T0, S_RX, S_T1, NEW0, PLUS, PLUS, D_NONE);
      PC_HOM + 7'd10:  uop = pair(S_RW, S_T1, S_RX, S_T0, NEW1, PLUS, MINUS, D_NONE);
      PC_HOM + 7'd11:  uop = pair(S_RY, S_T2, S_RZ, S_T3, ON0, PLUS, PLUS, D_U0);
      PC_HOM + 7'd12:  uop = pair(S_RY, S_T3, S_RZ, S_T2, ON1, MINUS, PLUS, D_U1);
      PC_HOM + 7'd13:  uop = pair(S_RY, S_T0, S_RZ, S_T1, NEW0, MINUS, MINUS, D_NONE);
      PC_HOM + 7'd14:  uop = pair(S_RY, S_T1, S_RZ, S_T0, NEW1, PLUS, MINUS, D_NONE);
      PC_HOM + 7'd15:  uop = pair(S_RW, S_T2, S_RX, S_T3, ON0, PLUS, PLUS, D_U2);
      PC_HOM + 7'd16:  uop = pair(S_RW, S_T3, S_RX, S_T2, ON1, PLUS, MINUS, D_U3);

      // Output register free
      PC_HOM + 7'd17:  uop = hold();

      // Rotation matrix and homography
      PC_HOM + 7'd18:  uop = pair(S_U0, S_U0, S_U1, S_U1, NEW0, PLUS, PLUS, D_NONE);
      PC_HOM + 7'd19:  uop = pair(S_U0, S_U0, S_U1, S_U1, NEW1, PLUS, MINUS, D_NONE);
      PC_HOM + 7'd20:  uop = NOP;
      PC_HOM + 7'd21:  uop = NOP;
      PC_HOM + 7'd22:  uop = pair(S_U2, S_U2, S_U3, S_U3, ON0, MINUS, MINUS, D_H00);
      PC_HOM + 7'd23:  uop = pair(S_U2, S_U2, S_U3, S_U3, ON1, PLUS, MINUS, D_H11);
      PC_HOM + 7'd24:  uop = pair(S_U0, S_U0, S_U1, S_U1, NEW0, PLUS, MINUS, D_NONE);
      PC_HOM + 7'd25:  uop = twice(pair(S_U1, S_U3, S_U0, S_U2, NEW1, PLUS, PLUS, D_V0));
      PC_HOM + 7'd26:  uop = twice(pair(S_U2, S_U3, S_U0, S_U1, NEW1, PLUS, MINUS, D_V1));
      PC_HOM + 7'd27:  uop = twice(pair(S_U1, S_U3, S_U0, S_U2, NEW1, PLUS, MINUS, D_V2));
      PC_HOM + 7'd28:  uop = twice(pair(S_U2, S_U3, S_U0, S_U1, NEW1, PLUS, PLUS, D_V3));
      PC_HOM + 7'd29:  uop = pair(S_U2, S_U2, S_U3, S_U3, ON0, MINUS, PLUS, D_H22);
      PC_HOM + 7'd30:  uop = twice(pair(S_U1, S_U2, S_U0, S_U3, NEW1, PLUS, MINUS, D_H01));
      PC_HOM + 7'd31:  uop = twice(pair(S_U1, S_U2, S_U0, S_U3, NEW1, PLUS, PLUS, D_H10));
      PC_HOM + 7'd32:  uop = single(S_V0, S_FOCAL, D_H02);
      PC_HOM + 7'd33:  uop = single(S_V1, S_FOCAL, D_H12);
      PC_HOM + 7'd34:  uop = single(S_V2, S_INV_FOCAL, D_H20);
      PC_HOM + 7'd35:  uop = finish(single(S_V3, S_INV_FOCAL, D_H21));

      default:         uop = last(NOP);

    endcase
  end

endmodule
