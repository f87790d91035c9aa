threads 4
start_def_sha256 2cc80c95dfdad6b0436a8c34ac887e997964ad2d2bf30a1930af3d1d5e3ef816
