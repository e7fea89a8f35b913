B0 predictor: a VALID victim is evicted only when the weight beats its score
by 2, and the victim search skips the reference in its fine pass.

The margin moves from 1 to 2 in rwp_pred_evict_rule, so the registered limit
becomes weight - 2 and is valid from a weight of 2. The protected-reference
select is tied high, so rwp_pred_protect and the fp_prot_* outputs follow the
fine-pass register (fine_valid, fine_ref) instead of the PROTECT pin
registers. The protected-reference guard stays after the select and covers
PASS packets unchanged.

Registers: none added. u_alloc.limit_valid and u_alloc.limit[7:0] get new
next-state logic. u_protect.sent_valid, u_protect.sent_ref[2:0],
u_protect.fp_prot_valid and u_protect.fp_prot_ref[2:0] load from
u_sequencer.fine_valid and u_sequencer.fine_ref[2:0]. cfg_prot_valid_q and
cfg_prot_ref_q[2:0] lose their loads.

Cost: no flop. The select is a rewiring of four nets. The A0 limit cone
(weight - 1 and weight != 0) has 21 cells in the routed A0 netlist
(build/rwp_pred/final.v, fan-in of u_alloc.limit*). Moving its inputs up one
bit, with a tie-low on the top input, gives weight[7:1] - 1 and
weight[7:1] != 0, so limit[7:1] and limit_valid need no new gate and
limit[0] takes weight[0]. Built anew from spare gates, the cone (7-bit
decrement and zero test) is about 22 gates by hand count.

--- a/rtl/pred/rwp_pred.sv
+++ b/rtl/pred/rwp_pred.sv
@@ -255,13 +255,13 @@
     .copy_weight(row_weight)
   );
 
-  // protected reference; revision B0 ties this select high to protect the fine-pass reference
+  // protected reference, taken from the fine-pass register
   logic       protect_from_fine;
   logic       protect_valid;
   logic [2:0] protect_ref;
   logic       guard;
 
-  assign protect_from_fine = 1'b0;
+  assign protect_from_fine = 1'b1;
   assign protect_valid = protect_from_fine ? fine_valid : cfg_prot_valid_q;
   assign protect_ref = protect_from_fine ? fine_ref : cfg_prot_ref_q;
 
--- a/rtl/pred/rwp_pred_evict_rule.sv
+++ b/rtl/pred/rwp_pred_evict_rule.sv
@@ -7,7 +7,7 @@
 );
 
   // the incoming weight must beat a valid victim's score by this much
-  localparam logic [SCORE_W-1:0] MARGIN = SCORE_W'(1);
+  localparam logic [SCORE_W-1:0] MARGIN = SCORE_W'(2);
 
   // highest victim score that the weight may replace
   assign limit_valid = weight >= MARGIN;
