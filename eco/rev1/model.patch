--- a/model/mcc_model.py
+++ b/model/mcc_model.py
@@ -182,7 +182,7 @@
 class Config:
     carriers: list = dataclasses.field(
         default_factory=lambda: [CarrierConfig() for _ in range(N_CARRIERS)])
-    window: int = 0x40
+    window: int = 0xC0
     time: int = 0
     time_valid: bool = False
 
