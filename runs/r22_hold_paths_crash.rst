r22: hold repair on many paths per endpoint, crashed
=====================================================

Same start as r20 and r21, global route with the flow of commit a18922a at 10 threads: up to 16
failing hold paths into one endpoint get a branch each, three passes. The run ended with a
segmentation fault (exit status 139) after 2,814 s in ``sta::Path::minMax``. The pass asked pins
for their setup slack while it still held the path ends of ``find_timing_paths``, and the slack
queries freed those path ends. Commit df6d693 reads every path end out (slack and pins) before any
pin is asked for slack. Run r23 carries the fix.
