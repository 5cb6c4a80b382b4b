Bad input of make check-fail-eco1-cases: bit 1 of field 0x08 (strongest) is 1 after reset.

--- a/model/uwb_acq_model.py
+++ b/model/uwb_acq_model.py
@@ -87,6 +87,7 @@
 class Context:
     def __init__(self):
         self.values = {name: 0 for name, _ in FIELDS.values()}
+        self.values["report"] = 2
         self.code = [0] * CODE_WORDS
 
     def copy(self):
