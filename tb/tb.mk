# Testbench: build and run every test
.PHONY: bench

bench:
	tb/run.sh
