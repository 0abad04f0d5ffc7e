--- a/rtl/sdu_coalesce.sv
+++ b/rtl/sdu_coalesce.sv
@@ -125,6 +125,9 @@
   logic [FIELD_BITS-1:0] result;
   logic                  threshold_fire;
   logic                  refire;
+  logic [1:0]            current_state;
+  logic                  overcount;
+  logic                  error_fire;
 
   // F
   logic [ENTRIES-1:0]    retire_entry;
@@ -364,14 +367,27 @@
 
   assign settings = merge_bypass ? retire_result[THRESHOLD_LSB +: 32] : merge_word[THRESHOLD_LSB +: 32];
   assign threshold = settings[19:0];
-  assign result = merge_bypass ? bypass_result : word_result;
   assign threshold_fire = merge_bypass ? bypass_fire : word_fire;
   assign refire = merge_bypass ? bypass_refire : word_refire;
 
+  // Detect an over-count
+  // The state takes the same bypass select as the settings, so the test
+  // starts from flops and runs beside the add.
+  assign current_state = merge_bypass ? retire_result[STATE_LSB +: 2] : merge_word[STATE_LSB +: 2];
+  assign overcount = merge_update && current_state == STATE_FIRED && |merge_payload[19:0];
+
+  // Poison an over-counted counter by its state alone
+  // The merge has already added the increment to the fired count and kept the
+  // settings, so only the two state bits gain a gate on the merge loop.
+  assign result = (merge_bypass ? bypass_result : word_result) | (overcount ? POISONED_WORD : '0);
+
   // Fire
-  assign merge_fire = merge_valid && (threshold_fire || merge_error);
-  assign fire_code = merge_error ? CODE_ECC : CODE_THRESHOLD;
-  assign fire_class = merge_error ? CLASS_ERROR : settings[31:30];
+  // An operation with an uncorrectable word is never an update, so code bit 1
+  // (over-count) and bit 0 (uncorrectable word) are never set together.
+  assign error_fire = merge_error || overcount;
+  assign merge_fire = merge_valid && (threshold_fire || error_fire);
+  assign fire_code = {overcount, merge_error};
+  assign fire_class = error_fire ? CLASS_ERROR : settings[31:30];
   assign fire_task = settings[29:20];
   assign fire_index = merge_index;
   assign fire_source = merge_config ? '0 : merge_payload[51:20];
--- a/rtl/sdu_fire_output.sv
+++ b/rtl/sdu_fire_output.sv
@@ -46,9 +46,9 @@
   logic [WIDTH-1:0] port_data;
   logic             port_code_high;
 
-  // Code bit 1 sits in kit flops of its own, so synthesis keeps the full code
-  // width from M to the port although nothing sets that bit yet. Code 2 is
-  // reserved for over-count detection.
+  // Code bit 1 sits in kit flops of its own. They were placed while nothing
+  // set the bit, and generic flops would have been removed then, so
+  // over-count detection needed no new flop.
   assign merge_data = {merge_code[0], merge_class, merge_task, merge_index, merge_source};
 
   assign empty = !(|slot_valid);
