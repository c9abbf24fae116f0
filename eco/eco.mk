# revision B sources: a copy of the base with the respin's patches, RTL first, then bench
REVB_TREE    := build/revb/tree
REVB_COPY    := rtl tb tests model designs scripts
REVB_PATCHES  = $(sort $(wildcard eco/revb/rtl/*.patch)) $(sort $(wildcard eco/revb/tb/*.patch))

# the content of everything the tree is made from, kept in the tree
REVB_SOURCES_HASH = $(shell find $(REVB_COPY) eco/revb -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64)

.PHONY: revb-tree
revb-tree:
	@rm -rf $(REVB_TREE)
	@mkdir -p $(REVB_TREE)
	@cp -r $(REVB_COPY) $(REVB_TREE)/
	@set -e; for patch in $(REVB_PATCHES); do \
	  echo "== revb-tree $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(REVB_TREE) -i $(CURDIR)/$$patch \
	    || { echo "revb-tree: $$patch does not apply"; exit 1; }; \
	done
	@if [ -n "$$(find $(REVB_TREE) -name '*.rej' -print -quit)" ]; then \
	  echo "revb-tree: rejected hunks"; find $(REVB_TREE) -name '*.rej'; exit 1; fi
	@echo $(REVB_SOURCES_HASH) > $(REVB_TREE)/sources.sha256
