diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -263,11 +263,12 @@
 
 
 # Workload
-def case_workload():
+def case_workload(aligned=False):
     case = Case("workload", blocks=True)
     for slice_number in range(4):
+        offset = 0 if aligned else 0x1A4 + 0x3E8 * slice_number
         command = case.command(0x40 + 5 * slice_number, 66, strip=1, format=1, pi_type=1, prchk=7,
-                               lbatm=0xFFFF, page_offset=0x1A4 + 0x3E8 * slice_number)
+                               lbatm=0xFFFF, page_offset=offset)
 
         # Use 33 blocks a PDU, so that each span covers 32 block intervals, a whole
         # number of the aligner's two-block stall period.
@@ -737,13 +738,14 @@
     parser = argparse.ArgumentParser(description="Write the Padauk-RXE test vectors.")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
+    parser.add_argument("--aligned", action="store_true", help="start every workload host buffer on a page edge")
     arguments = parser.parse_args()
 
     root = pathlib.Path(arguments.out)
     names = arguments.names or list(CASES)
     grand_total = 0
     for name in names:
-        case = CASES[name]()
+        case = case_workload(arguments.aligned) if name == "workload" else CASES[name]()
         top, total = case.write(root)
         grand_total += total
         statuses = [cpl.status for cpls in top.completions for cpl in cpls]
