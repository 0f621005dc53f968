# Release 1.4 as the reference of the drop-in checks
#
# 1.5 keeps 1.4's outline and pins. Sign-off's frozen check reads 1.4's routed DEF as its
# start, and the abstract check reads 1.4's LEF. Both are rebuilt from the commit at which
# 1.4's build still runs, in a folder of their own, and the DEF must be the one that 1.4
# released (its SHA-256 below).
REFERENCE_COMMIT := 89f0d7e
REFERENCE_DEF_SHA256 := 62eae95325fe5375fee4f34038afc92ecfba41044bea3798f3ff99d91afa5997
REFERENCE_DIR := $(BUILD)/reference_1_4
REFERENCE_TREE := $(REFERENCE_DIR)/tree
REFERENCE_DEF := $(REFERENCE_DIR)/$(NAME).def
REFERENCE_LEF := $(REFERENCE_DIR)/$(NAME).lef

.PHONY: reference

$(REFERENCE_DEF) $(REFERENCE_LEF) &:
	rm -rf $(REFERENCE_TREE)
	mkdir -p $(REFERENCE_TREE)
	git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_TREE)
	$(MAKE) --no-print-directory -C $(REFERENCE_TREE) history-hold-final history-hold-handoff \
	  > $(REFERENCE_DIR)/build.log 2>&1 || { tail -20 $(REFERENCE_DIR)/build.log; exit 1; }
	echo "$(REFERENCE_DEF_SHA256)  $(REFERENCE_TREE)/build/history_hold/final/$(NAME).def" | sha256sum -c --quiet \
	  || { echo "The rebuilt DEF of 1.4 is not the released one"; exit 1; }
	cp $(REFERENCE_TREE)/build/history_hold/final/$(NAME).def $(REFERENCE_DEF)
	cp $(REFERENCE_TREE)/build/history_hold/handoff/$(NAME).lef $(REFERENCE_LEF)

reference: $(REFERENCE_DEF) $(REFERENCE_LEF)
