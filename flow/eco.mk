ECO_WORK = build/eco
ECO_RTL_PATCH = eco/spmv_lane_uncorrectable.patch
ECO_BENCH_PATCH = eco/spmv_bench_uncorrectable.patch

.PHONY: eco-rtl

# The frozen RTL stays untouched so that make still rebuilds the signed-off
# partition. The ECO's RTL is a patched copy, and a hunk that needs fuzz fails.
eco-rtl:
	rm -rf $(ECO_WORK)/rtl
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_WORK) < $(ECO_RTL_PATCH)
	rm -rf $(ECO_WORK)/tb
	cp -r tb $(ECO_WORK)/tb
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_WORK) < $(ECO_BENCH_PATCH)
