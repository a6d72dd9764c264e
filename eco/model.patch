diff -ruN a/model/mdet_model_pkg.sv b/model/mdet_model_pkg.sv
--- a/model/mdet_model_pkg.sv	2026-12-23 15:36:53.464335243 +0000
+++ b/model/mdet_model_pkg.sv	2026-12-23 15:40:52.649273539 +0000
@@ -303,7 +303,8 @@
     input logic [191:0] apriori_row,
     input int layers,
     input int modulation,
-    input bit first_pass
+    input bit first_pass,
+    input bit sign_set = 0
   );
     element_t element;
     llr_row_t received;
@@ -325,6 +326,7 @@
         apriori[k][i] = 0;
         if (!first_pass && k < layers && i * layers + k < used) begin
           apriori[k][i] = (received[i * layers + k] < -127) ? -127 : received[i * layers + k];
+          if (sign_set) apriori[k][i] = -apriori[k][i];
         end
       end
     end
@@ -344,7 +346,7 @@
     for (int k = 0; k < layers; k++) begin
       detect_layer(element, k, modulation, mean_i, mean_q, variance, apriori[k], extrinsic, trace);
       for (int i = 0; i < bits_per_symbol(modulation); i++) begin
-        result[i * layers + k] = extrinsic[i];
+        result[i * layers + k] = sign_set ? -extrinsic[i] : extrinsic[i];
       end
     end
     return pack_row(result);
