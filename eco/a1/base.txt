threads 4
start_def_sha256 32e00489dc28f6e96064cb0682e6908a043f13aeae2a3da89f84bc471a49695b
