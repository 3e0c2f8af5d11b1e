# register link proof: the linkfix copy must pass, the released rtl must fail
FORMAL_JOBS ?= 4
LINK_PROOF := build/formal/link_proof
PYTHON ?= python3
LINK_PROOF_TASKS := safety_patch metastable_patch response_patch response_nominal_patch \
	response_ratio3_patch response_metastable_patch response_nominal_metastable_patch \
	live_nominal_patch live_ratio3_patch cover_patch nominal_patch nominal_metastable_patch \
	quiet_patch probe_patch safety_release safety_release_data live_ratio3_entered_before_low
# liveness with the ratio model and late synchronizers: over ten minutes,
# so it runs by its own target and not in CI
LINK_PROOF_LONG_TASKS := live_ratio3_metastable_patch

# summary of a counterexample: chosen signals by step, then the checker's events
define LINK_TRACE
import sys
rows = ["clk_core", "clk_lane", "rst_core_n", "rst_lane_n", "core_reset", "lane_reset",
        "link_lane_reset", "u_link.cancel", "u_link.cancel_seen", "u_link.refuse",
        "u_link.noted", "u_link.echo", "u_link.episode", "u_link.episode_seen", "u_link.echo_seen",
        "u_link.refuse_seen", "u_link.noted_seen", "u_link.core_awake", "u_link.chosen",
        "u_link.request", "u_link.request_seen", "u_link.accessing", "u_link.acknowledge",
        "u_link.acknowledge_seen", "link_req_ready", "link_rsp_valid"]
events = [("accept", "u_checker.accept", "link_req_wdata"),
          ("access", "u_checker.access_start", "access_wdata"),
          ("done", "u_checker.access_end", "access_rdata"),
          ("response", "u_checker.response", "link_rsp_rdata")]
codes, scope, values, steps, changed, time = {}, [], {}, {}, set(), None
for line in open(sys.argv[1]):
    line = line.strip()
    if line.startswith("$$scope"):
        scope.append(line.split()[2])
    elif line.startswith("$$upscope"):
        scope.pop()
    elif line.startswith("$$var"):
        name = ".".join(scope[1:] + [line.split()[4]])
        if scope:
            codes.setdefault(line.split()[3], []).append(name)
    elif line.startswith("#"):
        if time is not None:
            steps[time] = dict(values)
        time = int(line[1:])
    elif line[:1] in ("b", "0", "1", "x", "z"):
        value, code = line[1:].split() if line[0] == "b" else (line[0], line[1:])
        for name in codes.get(code, []):
            values[name] = int(value, 2) if set(value) <= set("01") else value
            changed.add(time)
if time is not None:
    steps[time] = dict(values)
times = [t for t in sorted(steps) if t % 10 == 0]
if times and times[-1] not in changed:
    times.pop()
steps = [steps[t] for t in times]
missing = [name for _, name, _ in events if not steps or name not in steps[0]]
if missing:
    sys.exit("link-proof: " + sys.argv[1] + " has no " + ", ".join(missing))
rows = [name for name in rows if name in steps[0]]
print("step".ljust(24) + "".join(str(number).rjust(3) for number in range(len(steps))))
for name in rows:
    cells = ["." if step[name] == 0 else str(step[name]) for step in steps]
    print(name.split(".")[-1].ljust(24) + "".join(cell.rjust(3) for cell in cells))
for number, step in enumerate(steps):
    for label, name, data in events:
        if step[name] == 1:
            print("step %3d  %-9s data %#010x" % (number, label, step.get(data, 0)))
endef
export LINK_TRACE

.PHONY: link-proof link-proof-long

# sby compares each task with its expect line, so its exit status is the verdict
# link_proof_run(prefix, tasks, sby file)
define link_proof_run
	rm -rf $(addprefix $(1)_,$(2))
	mkdir -p $(dir $(1))
	@status=0; \
	sby -f -j $(FORMAL_JOBS) --prefix $(1) $(3) $(2) > $(1).log 2>&1 || status=1; \
	for task in $(2); do \
		folder=$(1)_$$task; \
		echo "link-proof: $$task $$(cat $$folder/status 2>/dev/null || echo 'NO STATUS')"; \
		grep -h "summary: .*failed assertion\|summary: .*unreached cover\|ERROR" $$folder/logfile.txt 2>/dev/null; \
		if [ -f $$folder/engine_0/trace.vcd ]; then \
			$(PYTHON) -c "$$LINK_TRACE" $$folder/engine_0/trace.vcd || status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "link-proof: a task did not end as expected (log in $(1).log)"; exit 1; fi
	@echo "link-proof: every task ended as expected"
endef

link-proof: linkfix-src link-mutants
	$(call link_proof_run,$(LINK_PROOF),$(LINK_PROOF_TASKS),formal/link_proof.sby)

link-proof-long: linkfix-src
	$(call link_proof_run,$(LINK_PROOF)_long,$(LINK_PROOF_LONG_TASKS),formal/link_proof.sby)

# probes of the third review of the handshake, with mutants of the patch that
# they must kill or prove harmless, and the eye result stream's listed miss
LINK_REVIEW := build/formal/link_review
LINK_REVIEW_MUTANTS := build/formal/link_review_mutants
LINK_REVIEW_TASKS := probes probes_metastable probes_late probes_late_metastable safety_late \
	safety_late_metastable data_link data_link_metastable stale sanity_ready mutant_chosen_kept \
	mutant_ready_refuse mutant_episode_kept mutant_acknowledge_kept mutant_entered_before_low \
	mutant_chosen_enter_high mutant_accessing_never_set eye_quiet eye eye_open data

LINK_MUTANTS := chosen_kept ready_refuse episode_kept acknowledge_kept entered_before_low \
	chosen_enter_high accessing_never_set

.PHONY: link-review link-mutants

# the mutant copies of lane_link.sv, read by link-review and link-proof;
# written as linkfix-src writes its folder (a folder of each call's own, then
# rsync under a lock), since ci-formal's two branches call it side by side
link-mutants: linkfix-src
	@mkdir -p $(dir $(LINK_REVIEW_MUTANTS)) $(LINK_REVIEW_MUTANTS)
	@set -e; new=$$(mktemp -d $(LINK_REVIEW_MUTANTS).new.XXXXXX); trap 'rm -rf "$$new"' EXIT; \
	for mutant in $(LINK_MUTANTS); do \
		mkdir -p $$new/$$mutant; \
		patch -s -F 0 -o - $(LINKFIX_SRC)/rtl/lane_link.sv formal/link_mutants/$$mutant.patch \
			> $$new/$$mutant/lane_link.sv || { echo "link-mutants: $$mutant.patch does not apply"; exit 1; }; \
	done; \
	flock $(LINK_REVIEW_MUTANTS).lock rsync -rc --delete $$new/ $(LINK_REVIEW_MUTANTS)/

link-review: linkfix-src link-mutants
	$(call link_proof_run,$(LINK_REVIEW),$(LINK_REVIEW_TASKS),formal/link_review.sby)
