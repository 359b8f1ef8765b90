# Full rebuild and sign-off, outside CI
# It also runs as two parts split at the port's signed-off databases, because the whole takes longer than a
# working session.
.PHONY: signoff signoff-rmg_top release-part1 release-part2 signoff-port-checks
signoff:
	$(MAKE) release-part1
	$(MAKE) release-part2

release-part1: backend-rmg_port synth-rmg_top
	-$(MAKE) signoff-port-checks

signoff-port-checks:
	-$(MAKE) signoff-rmg_port
	-$(MAKE) checks LEVEL=rmg_port CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full

release-part2:
	$(MAKE) backend-rmg_top
	-$(MAKE) signoff-rmg_top
	-$(MAKE) checks LEVEL=rmg_top CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full CHECK_TOP_SIGNOFF=build/signoff/rmg_top_full
	$(MAKE) checks-selftest
	@grep -h '^SIGNOFF' build/signoff/rmg_port_full.log build/signoff/rmg_top_full.log

# The port is signed off first, because the top's level check reads its whole run. A whole run writes its figures
# to runs/signoff.csv, which sign-off's record check then compares.
signoff-rmg_top: backend-rmg_top
	@mkdir -p build/signoff
	signoff run signoff/rmg_top.toml -j $(rmg_top_THREADS) --record --out build/signoff/rmg_top_full > build/signoff/rmg_top_full.log 2>&1; \
	  status=$$?; tail -3 build/signoff/rmg_top_full.log; exit $$status
