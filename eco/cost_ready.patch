--- a/rtl/qt_walk.sv
+++ b/rtl/qt_walk.sv
@@ -503,9 +503,10 @@
   // PORT READIES
   // ===========================================================================
 
-  // The readies follow the transfers at the pins: a CU may send words and its
-  // cost once its set has left in full, and candidate words stop after
-  // cand_last or the cost. Each ready is also held within the room of its
+  // The readies follow the transfers at the pins: a CU may send words once
+  // its set has left in full, and its cost only after its cand_last has been
+  // transferred, so a cost never shares an edge with its last word. Candidate
+  // words stop after cand_last. Each ready is also held within the room of its
   // skid buffer, whose next in_ready is rebuilt here from its outputs.
   logic [1:0] sets_ahead_q;
   logic       port_done_q;
@@ -539,7 +540,7 @@
       port_done_q <= port_done_next;
       port_tag_q <= port_tag_q ^ cost_fire;
       cand_ready_q <= sets_ahead_next != 2'd0 && !port_done_next && cand_room;
-      cost_ready_q <= sets_ahead_next != 2'd0 && cost_room;
+      cost_ready_q <= sets_ahead_next != 2'd0 && cost_room && port_done_next;
     end
   end
 
