export THREADS ?= 8
PYTHON ?= python3

.PHONY: ci model bench early check lock signoff clean

-include flow/flow.mk
-include flow/tile.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/eco.mk

lock:
	signoff lock

bench:
	signoff run signoff/spmv_lane.toml --only lock,design,bench --out build/ci/lane
	signoff run signoff/spmv_tile.toml --only lock,design,bench --out build/ci/tile

model:
	bash model/murphi/run_models.sh

ci:
	bash .ci/run

clean:
	rm -rf build/*
