# Bad cases
# Each file in tests/cases spoils one input of a check and names, in a line
# '# expect: TEXT', the line that the check prints when it fails on it.
# $(call expect_failure,CASE,COMMAND,LOG_FOLDER) runs the check on the case
# with its log in the folder, and stops the make when the check passes, when
# it fails without that line, or when the case names no line.
define expect_failure
@mkdir -p $(3)
@if $(2) > $(3)/$(notdir $(1)).log 2>&1; then \
  echo "$(1): passed, but it is a bad case"; exit 1; \
fi; \
expected="$$(sed -n 's/^# expect: //p' $(1))"; \
if [ -z "$$expected" ] || ! grep -qF "$$expected" $(3)/$(notdir $(1)).log; then \
  echo "$(1): failed without '$$expected'"; exit 1; \
fi; \
echo "$(1): failed as expected ($$expected)"
endef
