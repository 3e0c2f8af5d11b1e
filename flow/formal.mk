FORMAL_JOBS ?= 4
FORMAL_PATCHES := $(wildcard formal/patches/*.patch)

.PHONY: mutant-proofs

# surviving mutants against the frozen RTL, each task with the outcome it expects
mutant-proofs:
	rm -rf build/formal/patched build/formal/mutants_*
	@for patch in $(FORMAL_PATCHES); do \
		name=$$(basename $$patch .patch); \
		file=$$(sed -n '1s#^--- a/rtl/##p' $$patch); \
		mkdir -p build/formal/patched/$$name; \
		patch -s -F 0 -r - -o - rtl/$$file $$patch > build/formal/patched/$$name/$$file || { echo "mutant-proofs: $$patch does not apply"; exit 1; }; \
	done
	sby -f -j $(FORMAL_JOBS) --prefix build/formal/mutants formal/mutants.sby
	@echo "mutant-proofs: every task ended as expected"
