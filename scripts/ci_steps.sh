# CI steps, in order
step model make model-test
step cases bash -c 'make cases && git diff --exit-code -- tests/cases'
