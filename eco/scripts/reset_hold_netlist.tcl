# ==========================================================================
# reset_hold_netlist.tcl     Netlist change of the reset hold, release 1.1
# ==========================================================================

# Read by eco_functional.tcl, which finds every named net by query and
# creates the cells. Each cell is listed as name, master, anchor and pin
# connections. The anchor is the start cell that the new cell is placed
# next to. A net name in angle brackets is a net found by query:
#   <core_rst>         a net of the core_rst tree near the anchor
#   <apb_reset_c>      apb_reset_c, as its synchronizer drives it
#   <apb_reset>        apb_reset, as its synchronizer drives it
#   <core_reset_p>     core_reset_p, as its synchronizer drives it
#   <in_reset_n>       the inverted output of u_apb_regs.core_in_reset
#   <qn:NAME>          the inverted output of flip-flop NAME
#   <pclk_leaf>        the pclk leaf that the placed cell joins
#   <clk_leaf>         the clk leaf that the placed cell joins
#   <scan_en>          the scan enable net of the anchor
#   <chain_in>         the scan input that the cell takes over in the chain
#   <tie_high>         a new tie cell of its own
# Any other name is a new net.

# ==========================================================================
# New cells
# ==========================================================================

set eco_cells {
  {u_apb_regs.u_core_hold_sync.stage1$_DFF_P_  SDFHx1_ASAP7_75t_L  u_apb_regs.core_in_reset$_DFF_P_
    {CLK <pclk_leaf> D <core_rst> SI <core_rst> SE <scan_en> QN eco_core_hold_stage1_n}}
  {eco_core_hold_invert                        INVx1_ASAP7_75t_R   u_apb_regs.core_in_reset$_DFF_P_
    {A eco_core_hold_stage1_n Y u_apb_regs.u_core_hold_sync.stage1}}
  {u_apb_regs.u_core_hold_sync.q$_DFF_P_       SDFHx1_ASAP7_75t_L  u_apb_regs.core_in_reset$_DFF_P_
    {CLK <pclk_leaf> D u_apb_regs.u_core_hold_sync.stage1 SI <chain_in> SE <scan_en> QN eco_core_hold_n}}

  {u_apb_regs.u_apb_hold_sync.stage1$_DFF_P_   SDFHx1_ASAP7_75t_L  u_reset_apb.stage2_n$_DFF_PN0_
    {CLK <pclk_leaf> D <apb_reset_c> SI <apb_reset_c> SE <scan_en> QN eco_apb_hold_stage1_n}}
  {eco_apb_hold_invert                         INVx1_ASAP7_75t_R   u_reset_apb.stage2_n$_DFF_PN0_
    {A eco_apb_hold_stage1_n Y u_apb_regs.u_apb_hold_sync.stage1}}
  {u_apb_regs.u_apb_hold_sync.q$_DFF_P_        SDFHx1_ASAP7_75t_L  u_reset_apb.stage2_n$_DFF_PN0_
    {CLK <pclk_leaf> D u_apb_regs.u_apb_hold_sync.stage1 SI <chain_in> SE <scan_en> QN eco_apb_hold_n}}

  {u_apb_regs.u_reset_cross_c.stage1_n$_DFF_PP0_  DFFASRHQNx1_ASAP7_75t_L  u_reset_apb_c.stage2_n$_DFF_PN0_
    {CLK <clk_leaf> D <tie_high> SETN <tie_high> RESETN eco_cross_hold_clear_n QN eco_cross_hold_stage1}}
  {eco_cross_hold_invert                       INVx1_ASAP7_75t_R   u_reset_apb_c.stage2_n$_DFF_PN0_
    {A eco_cross_hold_stage1 Y u_apb_regs.u_reset_cross_c.stage1_n}}
  {u_apb_regs.u_reset_cross_c.stage2_n$_DFF_PP0_  DFFASRHQNx1_ASAP7_75t_L  u_reset_apb_c.stage2_n$_DFF_PN0_
    {CLK <clk_leaf> D u_apb_regs.u_reset_cross_c.stage1_n SETN <tie_high> RESETN eco_cross_hold_clear_n
     QN u_apb_regs.cross_hold_c}}

  {eco_core_held_n                             AND2x2_ASAP7_75t_R  u_apb_regs.core_in_reset$_DFF_P_
    {A <in_reset_n> B eco_core_hold_n Y u_apb_regs.core_held_n}}
  {eco_core_held                               NAND2x1_ASAP7_75t_R u_apb_regs.core_in_reset$_DFF_P_
    {A <in_reset_n> B eco_core_hold_n Y u_apb_regs.core_held}}
  {eco_core_error_or                           OR2x2_ASAP7_75t_R   u_reset_core_p.stage2_n$_DFF_PN0_
    {A <core_reset_p> B u_apb_regs.core_held Y eco_core_error}}
  {eco_cross_hold_clear                        NOR2x1_ASAP7_75t_R  u_reset_apb_c.stage2_n$_DFF_PN0_
    {A <apb_reset> B eco_core_error Y eco_cross_hold_clear_n}}
  {eco_core_side_reset                         OR2x2_ASAP7_75t_R   u_reset_apb_c.stage2_n$_DFF_PN0_
    {A <apb_reset_c> B u_apb_regs.cross_hold_c Y eco_apb_reset_c_held}}

  {eco_local_access_low_and                    AND3x1_ASAP7_75t_R  u_apb_regs.psel_q$_DFF_P_
    {A <qn:u_apb_regs.paddr_q[3]$_DFF_P_> B <qn:u_apb_regs.paddr_q[4]$_DFF_P_>
     C <qn:u_apb_regs.paddr_q[5]$_DFF_P_> Y eco_local_access_low}}
  {eco_local_access_mid_and                    AND3x1_ASAP7_75t_R  u_apb_regs.psel_q$_DFF_P_
    {A <qn:u_apb_regs.paddr_q[6]$_DFF_P_> B <qn:u_apb_regs.paddr_q[7]$_DFF_P_>
     C <qn:u_apb_regs.paddr_q[8]$_DFF_P_> Y eco_local_access_mid}}
  {eco_local_access_high_and                   AND3x1_ASAP7_75t_R  u_apb_regs.psel_q$_DFF_P_
    {A <qn:u_apb_regs.paddr_q[9]$_DFF_P_> B <qn:u_apb_regs.paddr_q[10]$_DFF_P_>
     C <qn:u_apb_regs.paddr_q[11]$_DFF_P_> Y eco_local_access_high}}
  {eco_local_access                            AND3x1_ASAP7_75t_R  u_apb_regs.psel_q$_DFF_P_
    {A eco_local_access_low B eco_local_access_mid C eco_local_access_high Y u_apb_regs.local_access}}
  {eco_start_allowed_or                        OR2x2_ASAP7_75t_R   u_apb_regs.psel_q$_DFF_P_
    {A u_apb_regs.local_access B eco_apb_hold_n Y eco_start_allowed}}
  {eco_psel_invert                             INVx1_ASAP7_75t_R   u_apb_regs.psel_q$_DFF_P_
    {A <qn:u_apb_regs.psel_q$_DFF_P_> Y eco_psel}}
  {eco_start_n                                 NAND2x1_ASAP7_75t_R u_apb_regs.psel_q$_DFF_P_
    {A eco_psel B eco_start_allowed Y eco_psel_allowed_n}}
}

# ==========================================================================
# Loads moved to new nets
# ==========================================================================

# From net, to net, and the pins that stay. Each move is made before the
# new cells connect to the from net, so only the start design's loads move.
set eco_moves {
  {<in_reset_n>                  u_apb_regs.core_held_n  {SI}}
  {<core_reset_p>                eco_core_error          {u_apb_regs.core_in_reset$_DFF_P_/D}}
  {<apb_reset_c>                 eco_apb_reset_c_held    {}}
  {<qn:u_apb_regs.psel_q$_DFF_P_> eco_psel_allowed_n     {SI}}
}

# ==========================================================================
# Scan
# ==========================================================================

# The hold synchronizers' second stages follow u_apb_regs.core_in_reset on
# its pclk chain. Their first stages shift their own D, as every
# synchronizer's first stage does, and the reset synchronizer's stages have
# an asynchronous clear and no scan twin, as in every reset synchronizer.
set eco_chain_after {u_apb_regs.core_in_reset$_DFF_P_}
set eco_chain_cells {u_apb_regs.u_core_hold_sync.q$_DFF_P_ u_apb_regs.u_apb_hold_sync.q$_DFF_P_}
