# a workload run that stops before its verdict
/^BENCH PASS$/d
