# Content stamps

# $(call content_stamp,STAMP,FILES) names a stamp file that is rewritten only
# when the names or the content of FILES change. A stage that depends on it
# therefore reruns on a change of content, and never on a newer date alone,
# as after a fresh checkout over a kept build folder.
content_stamp = $(shell mkdir -p $(dir $(1)) && \
  hash=$$( (echo $(sort $(2)); cat $(sort $(2)) 2>/dev/null) | sha256sum | cut -d' ' -f1) && \
  { [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] || echo $$hash > $(1); } && echo $(1))
