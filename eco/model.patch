--- a/model/had_model_pkg.sv
+++ b/model/had_model_pkg.sv
@@ -483,6 +483,9 @@
             discard_line();
           end
         end
+        // Count a threshold multiple that the register port refuses
+        if (settings_threshold < 1 || settings_threshold > 255)
+          report_format("threshold multiple", settings_threshold);
         in_image = 1;
         line_length = settings_line_length;
         rank = settings_rank;
--- a/model/README.rst
+++ b/model/README.rst
@@ -104,11 +104,13 @@
 
 Besides E, p_k and q_k, the model counts in ``format_errors`` a sample
 energy T beyond 37 bits, a weight w beyond 16 bits, a sum V beyond 32 bits,
-a Gram-Schmidt dot product beyond 39 bits, a norm of 2^37 or more and a
-subtraction result beyond 20 bits. It still applies the specified saturation
-in each case. The Gram-Schmidt coefficient g saturates only when its
-mantissa rounds up to 32768, and it then becomes 32767. That loses one step
-of 16 bits and is not counted. The model keeps the coefficient's exponent sg
+a Gram-Schmidt dot product beyond 39 bits, a norm of 2^37 or more, a
+subtraction result beyond 20 bits and an image started with a threshold
+multiple outside 1 to 255, which the register port refuses from release
+3.1.1 on. It still applies the specified saturation in each case. The
+Gram-Schmidt coefficient g saturates only when its mantissa rounds up to
+32768, and it then becomes 32767. That loses one step of 16 bits and is not
+counted. The model keeps the coefficient's exponent sg
 in ``coefficient_exponent``.
 
 Tests
