# Release run: every level from a clean checkout to GDS, the whole sign-off of
# each, the project's own checks, both ECO revisions at both levels and the
# hand-off views.
#
# Each step is a target below with the steps it needs as prerequisites, so
# that independent steps run side by side, SIGNOFF_JOBS at a time. A step
# runs its own make with -j1, so that the flow's stages keep their pinned
# thread counts and run one at a time, as in a build by hand, and it only
# starts once every build it reads has ended, so no two steps rebuild the
# same file. Sign-off runs take the most memory: a slice's peaked at about
# 14 GB, and three side by side ran this 47 GB machine out of memory. So at
# most SIGNOFF_SLOTS of them run at once, each on SIGNOFF_CORES cores. Each
# level is judged once (signoff-judge below). Every step runs
# even when an earlier one failed; its log is build/release/steps/NAME.log,
# and the summary at the end names the result of each step and every
# sign-off verdict.

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run. Each sign-off
# writes its rows as it ends; two that end in the same instant could lose one
# another's, so see after the run that every level has its rows.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_SLOTS ?= 2
SIGNOFF_CORES ?= 7
# SIGNOFF_DRY="sleep 1; echo" shows the order of the steps without running them.
SIGNOFF_DRY ?=
SIGNOFF_RELEASE := build/signoff_release
RELEASE_STEPS := build/release/steps

# step-ID = title | command | steps it needs
step-slice-build = slice to GDS and views | $(MAKE) -j1 all |
step-top-build = top to GDS and views | $(MAKE) -j1 encap | slice-build
step-slice-signoff = slice sign-off | $(MAKE) -j1 signoff-judge SIGNOFF_CONFIG=signoff/gtpu_slice.toml | slice-build
step-top-signoff = top sign-off | $(MAKE) -j1 signoff-judge SIGNOFF_CONFIG=signoff/gtpu_encap.toml | top-build slice-signoff
step-slice-targets = slice targets | $(MAKE) -j1 ci-targets | slice-build
step-top-targets = top targets | $(MAKE) -j1 encap-targets | top-build
step-models = cell models of the gate-level benches | $(MAKE) -j1 check-models |
step-scan = scan shift | $(MAKE) -j1 check-scan | slice-build models
step-top-scan = top scan shift | $(MAKE) -j1 check-scan SCAN_LEVEL=gtpu_encap | top-build scan
step-clocks = clock spread | $(MAKE) -j1 check-clocks | slice-build
step-top-clocks = top clock spread | $(MAKE) -j1 check-clocks CLOCK_LEVEL=gtpu_encap | top-build clocks
step-flat = flat timing | $(MAKE) -j1 check-flat | top-signoff
step-latency = lookup latency | $(MAKE) -j1 check-latency |
step-xprop = unknown outputs | $(MAKE) -j1 check-xprop |
step-gatesim = gate-level bench | $(MAKE) -j1 check-gatesim | top-build models
step-handoff = hand-off views | $(MAKE) -j1 handoff | top-build eco2-top
step-views = timing views by corner | $(MAKE) -j1 check-views check-views-bad | top-build eco1-top eco2-top
step-cells = cell classes | $(MAKE) -j1 count-cells count-cells-bad | slice-build top-build eco1 eco2
step-stage-slack = margins by stage | $(MAKE) -j1 stage-slack | slice-signoff top-signoff

# eco2 starts from eco1's routed slice, and its top from eco1's top.
eco-needs-eco1 := slice-build
eco-needs-eco2 := eco1
eco-top-needs-eco1 :=
eco-top-needs-eco2 := eco1-top
define eco-steps
step-$(1) = $(eco-name-$(1)) routing and cells | $$(MAKE) -j1 $(1) | $(eco-needs-$(1))
step-$(1)-equiv = $(eco-name-$(1)) equivalence | $$(MAKE) -j1 $(1)-equiv | $(1)
step-$(1)-bench = $(eco-name-$(1)) bench | $$(MAKE) -j1 $(1)-bench | $(1)
step-$(1)-top = $(eco-name-$(1)) top | $$(MAKE) -j1 $(1)-top | $(1) top-build $(eco-top-needs-$(1))
step-$(1)-slice-signoff = $(eco-name-$(1)) slice sign-off | \
    $$(MAKE) -j1 signoff-judge SIGNOFF_CONFIG=signoff/gtpu_slice_$(1).toml | $(1)
step-$(1)-top-signoff = $(eco-name-$(1)) top sign-off | \
    $$(MAKE) -j1 signoff-judge SIGNOFF_CONFIG=signoff/gtpu_encap_$(1).toml | $(1)-top $(1)-slice-signoff
step-$(1)-top-frozen = $(eco-name-$(1)) top unchanged | $$(MAKE) -j1 $(1)-top-frozen | $(1)-top
step-$(1)-scan = $(eco-name-$(1)) scan shift | $$(MAKE) -j1 $(1)-scan | $(1) top-build models
step-$(1)-clocks = $(eco-name-$(1)) clock spread | $$(MAKE) -j1 $(1)-clocks | $(1)-top
step-$(1)-flat = $(eco-name-$(1)) flat timing | $$(MAKE) -j1 $(1)-flat | $(1)-top-signoff
step-$(1)-gatesim = $(eco-name-$(1)) gate-level bench | $$(MAKE) -j1 $(1)-gatesim | $(1) top-build models
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco-steps,$(revision))))

# In the order make should start them when several are ready: the longest
# chain (the builds, then the tops' sign-offs) first.
eco-step-ids = $(1)-top $(1)-slice-signoff $(1)-top-signoff $(1)-equiv $(1)-bench $(1)-top-frozen \
    $(1)-scan $(1)-clocks $(1)-gatesim $(1)-flat
RELEASE_STEP_IDS := slice-build top-build $(ECO_REVISIONS) slice-signoff top-signoff \
    $(foreach revision,$(ECO_REVISIONS),$(call eco-step-ids,$(revision))) \
    slice-targets top-targets models scan top-scan clocks top-clocks flat latency xprop gatesim handoff views cells stage-slack

# The fields of a step: spaces are kept as ~ while the line is split at |.
space := $(subst ,, )
step-field = $(strip $(subst ~, ,$(word $(2),$(subst |, ,$(subst $(space),~,$(step-$(1)))))))
step-title = $(call step-field,$(1),1)
step-command = $(call step-field,$(1),2)
step-needs = $(call step-field,$(1),3)

.PHONY: signoff signoff-steps signoff-level signoff-judge signoff-whole signoff-release signoff-release-whole check-models
signoff:
	@rm -rf $(RELEASE_STEPS) $(SIGNOFF_RELEASE)/verdicts.txt
	@mkdir -p $(RELEASE_STEPS)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps
	@echo "release run of $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')"; \
	status=0; for id in $(RELEASE_STEP_IDS); do \
	    if [ -f $(RELEASE_STEPS)/$$id.status ]; then cat $(RELEASE_STEPS)/$$id.status; \
	    else printf 'FAIL  %-44s did not run\n' $$id; fi; \
	    grep -q '^PASS' $(RELEASE_STEPS)/$$id.status 2>/dev/null || status=1; \
	done; \
	echo "sign-off verdicts:"; cat $(SIGNOFF_RELEASE)/verdicts.txt 2>/dev/null || echo "none"; \
	exit $$status

signoff-steps: $(addprefix $(RELEASE_STEPS)/,$(addsuffix .status,$(RELEASE_STEP_IDS)))

# A step writes its result with its time, and never stops the run: what needs
# it still runs, and fails on its own if its inputs are wrong. The result is
# PASS, FAIL, OPEN (a sign-off whose failures are all on the pending list) or
# SKIP (a --release run, not run since the whole run did not pass); a sign-off
# step says the last two by a line RESULT OPEN or RESULT SKIP.

define release-step
$(RELEASE_STEPS)/$(1).status: $(addprefix $(RELEASE_STEPS)/,$(addsuffix .status,$(call step-needs,$(1))))
	@echo "start $(call step-title,$(1)) ($$$$(date -u +%H:%M:%S))"
	@start=$$$$(date +%s); \
	code=0; $(SIGNOFF_DRY) $(call step-command,$(1)) > $(RELEASE_STEPS)/$(1).log 2>&1 || code=$$$$?; \
	result=FAIL; [ $$$$code != 0 ] || result=PASS; \
	if grep -qx 'RESULT OPEN' $(RELEASE_STEPS)/$(1).log; then result=OPEN; fi; \
	if grep -qx 'RESULT SKIP' $(RELEASE_STEPS)/$(1).log; then result=SKIP; fi; \
	printf '%-4s  %-44s %6d s\n' $$$$result "$(call step-title,$(1))" $$$$(( $$$$(date +%s) - start )) > $$@; \
	cat $$@
endef
$(foreach id,$(RELEASE_STEP_IDS),$(eval $(call release-step,$(id))))

# Cell models that several benches read, written once before they start
check-models: $$(gatesim-lvt-models) $$(patsubst $$(CELL_MODELS)/%.v,$$(OWN_CHECKS)/cells/%_L.v,$$(CELL_MODEL_FILES)) \
    $$(patsubst $$(CELL_MODELS)/%.v,$$(OWN_CHECKS)/cells/%_SL.v,$$(CELL_MODEL_FILES))

# A sign-off run waits for one of SIGNOFF_SLOTS locks and holds it to its end.
signoff-slot = slot=; while [ -z "$$slot" ]; do \
    for i in $$(seq $(SIGNOFF_SLOTS)); do \
        exec {lock}>$(SIGNOFF_RELEASE)/slot.$$i.lock; \
        if flock -n $$lock; then slot=$$i; break; fi; exec {lock}>&-; \
    done; [ -n "$$slot" ] || sleep 10; \
done; echo "sign-off slot $$slot from $$(date -u +%H:%M:%S)"

# The level's whole sign-off. Its verdict line is kept in verdicts.txt; it
# exits 0 only on SIGNOFF PASS.
signoff-whole:
	@mkdir -p $(SIGNOFF_RELEASE)
	@name=$(basename $(notdir $(SIGNOFF_CONFIG))); $(signoff-slot); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_RELEASE)/$$name.run.log || true; \
	verdict="$$(tail -n 1 $(SIGNOFF_RELEASE)/$$name.run.log)"; \
	echo "$$name: $$verdict" >> $(SIGNOFF_RELEASE)/verdicts.txt; \
	case "$$verdict" in "SIGNOFF PASS"*) exit 0;; "SIGNOFF OPEN"*) echo "RESULT OPEN"; exit 1;; *) exit 1;; esac

# The level against the release bars, where its whole run passed, in a folder
# of its own so that the levels check of the top still reads the whole run
signoff-release:
	@mkdir -p $(SIGNOFF_RELEASE)
	@name=$(basename $(notdir $(SIGNOFF_CONFIG))); \
	if [ "$$(tail -n 1 $(SIGNOFF_RELEASE)/$$name.run.log 2>/dev/null | cut -d ' ' -f 1-2)" != "SIGNOFF PASS" ]; then \
	    echo "$$name --release: not run, since the whole run did not pass" | tee -a $(SIGNOFF_RELEASE)/verdicts.txt; \
	    echo "RESULT SKIP"; exit 1; \
	fi; \
	$(signoff-slot); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_RELEASE)/$$name 2>&1 \
	    | tee $(SIGNOFF_RELEASE)/$$name.release.log || true; \
	verdict="$$(tail -n 1 $(SIGNOFF_RELEASE)/$$name.release.log)"; \
	echo "$$name --release: $$verdict" >> $(SIGNOFF_RELEASE)/verdicts.txt; \
	case "$$verdict" in "SIGNOFF PASS"*) exit 0;; *) exit 1;; esac

# The release run judges each level once. A level with no row in
# signoff/pending runs the whole sign-off with --release: every check, with
# the release bars, into the level's own folder, where the top's levels check
# and the flat timing check read it. Such a run compares its figures with
# runs/signoff.csv and cannot renew them. A level with a pending row cannot
# pass --release, which fails every open item, so it runs the whole sign-off
# without it, with SIGNOFF_FLAGS.
#
# A change of the layout moves the figures that the record check compares,
# so before a release the figures are renewed by a recording run:
# make signoff SIGNOFF_JUDGE=record SIGNOFF_FLAGS=--record runs every level's
# whole sign-off with --record and no --release, and its runs/signoff.csv is
# committed; the release run of that commit then compares with it.
SIGNOFF_JUDGE ?= release
signoff-judge:
	@name=$(basename $(notdir $(SIGNOFF_CONFIG))); \
	if [ "$(SIGNOFF_JUDGE)" = record ]; then \
	    echo "$$name: recording run, whole sign-off with $(SIGNOFF_FLAGS)"; $(MAKE) --no-print-directory signoff-whole; \
	elif grep -q "^$$name:" signoff/pending; then \
	    echo "$$name has pending rows: whole sign-off"; $(MAKE) --no-print-directory signoff-whole; \
	else \
	    echo "$$name has no pending row: whole sign-off with --release"; $(MAKE) --no-print-directory signoff-release-whole; \
	fi

signoff-release-whole:
	@mkdir -p $(SIGNOFF_RELEASE)
	@name=$(basename $(notdir $(SIGNOFF_CONFIG))); $(signoff-slot); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release 2>&1 | tee $(SIGNOFF_RELEASE)/$$name.release.log || true; \
	verdict="$$(tail -n 1 $(SIGNOFF_RELEASE)/$$name.release.log)"; \
	echo "$$name --release: $$verdict" >> $(SIGNOFF_RELEASE)/verdicts.txt; \
	case "$$verdict" in "SIGNOFF PASS"*) exit 0;; *) exit 1;; esac

# One level by hand: the whole run, then --release where it passed
signoff-level:
	@status=0; $(MAKE) --no-print-directory signoff-whole || status=$$?; \
	if [ $$status = 0 ]; then $(MAKE) --no-print-directory signoff-release || status=$$?; fi; \
	exit $$status

.PHONY: encap-targets
encap-targets: $(ENCAP)/4_place.odb
	LEVEL=gtpu_encap PART=placed DB=$(ENCAP)/4_place.odb $(PLACE_AND_ROUTE) scripts/check_targets.tcl
