threads 4
start_def_sha256 0000000000000000000000000000000000000000000000000000000000000000
