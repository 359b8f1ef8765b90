# Full rebuild and sign-off, outside CI
# The port's sign-off and own checks run beside the top's stages, on cores of their own, because the top needs only
# the port's views and GDS. Each stage's time is read from its log's birth and last write.
PORT_SIGNOFF_CPUS ?= 9-14
PORT_SIGNOFF_JOBS := 6
.PHONY: signoff signoff-rmg_top release-part1 release-part2 signoff-port-checks stage-times
signoff:
	$(MAKE) -j2 backend-rmg_port synth-rmg_top
	$(MAKE) -j2 signoff-port-checks backend-rmg_top
	$(MAKE) release-part2
	$(MAKE) stage-times

release-part1: backend-rmg_port synth-rmg_top
	-$(MAKE) signoff-port-checks

# The port's GDS is a prerequisite, since backend-rmg_top streams it only with the top's own GDS.
signoff-port-checks: gds-rmg_port
	-$(MAKE) signoff-rmg_port-run rmg_port_CPUS=$(PORT_SIGNOFF_CPUS) rmg_port_SIGNOFF_JOBS=$(PORT_SIGNOFF_JOBS)
	-$(MAKE) checks LEVEL=rmg_port CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full CHECK_CPUS=$(PORT_SIGNOFF_CPUS)

release-part2:
	$(MAKE) backend-rmg_top
	-$(MAKE) signoff-rmg_top
	-$(MAKE) checks LEVEL=rmg_top CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full CHECK_TOP_SIGNOFF=build/signoff/rmg_top_full
	$(MAKE) checks-selftest
	@grep -h '^SIGNOFF' build/signoff/rmg_port_full.log build/signoff/rmg_top_full.log

stage-times:
	@for log in build/rmg_port/logs/*.log build/rmg_top/logs/*.log build/signoff/*.log; do \
	  [ -f $$log ] && stat -c '%W %Y %n' $$log; \
	done | sort -n | awk '{printf "%s  %s  %7.1f min  %s\n", strftime("%H:%M", $$1), strftime("%H:%M", $$2), ($$2 - $$1) / 60, $$3}' \
	  | tee build/stage_times.txt

# The port is signed off first, because the top's level check reads its whole run. A whole run writes its figures
# to runs/signoff.csv, which sign-off's record check then compares.
signoff-rmg_top: backend-rmg_top
	@mkdir -p build/signoff
	signoff run signoff/rmg_top.toml -j $(rmg_top_THREADS) --record --out build/signoff/rmg_top_full > build/signoff/rmg_top_full.log 2>&1; \
	  status=$$?; tail -3 build/signoff/rmg_top_full.log; exit $$status
