# a workload run that ends with a failure
s/^BENCH PASS$/BENCH FAIL: 1 errors/
