--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -283,7 +283,7 @@
 # Workload
 # Each round is two 32-block commands a slice with one PDU each, written in full before the next round
 # starts. A span of 31 block intervals holds no spare cycle, so one lost input cycle shows in the figure.
-def case_workload():
+def case_workload(aligned=False):
     case = Case("workload", blocks=True)
 
     # Start the four streams in one cycle, strip off, host buffers off page edges
@@ -291,7 +291,7 @@
     for slice_number in range(4):
         for number in range(2):
             command = case.command(0x40 + 4 * slice_number + number, 32, strip=0, format=1, pi_type=1, prchk=7,
-                                   lbatm=0xFFFF, page_offset=8 + 16 * slice_number)
+                                   lbatm=0xFFFF, page_offset=0 if aligned else 8 + 16 * slice_number)
             case.send_all(slice_number, 8 + slice_number, command.pdus([32 * command.size]))
 
     # Start them together again with all tags in context bank 0, the first buffers on page edges
@@ -849,13 +849,14 @@
     parser = argparse.ArgumentParser(description="Write the Padauk-RXE test vectors.")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
+    parser.add_argument("--aligned", action="store_true", help="start the first round's host buffers on page edges")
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
