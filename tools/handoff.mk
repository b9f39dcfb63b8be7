# ROUTER READ-BACK
# laypnr warns of each output pin without a timing group (STA-9716). The
# block has two, pred_target[1:0], which are tied low, so that one warning
# is allowed and any other fails the check.
router_warnings = grep -H -E '^\[(WARNING|ERROR)' $(1) \
  | grep -v -E '\[WARNING STA-9716\] .* pin pred_target\[[01]\] of btb has no timing group, so no path passes it\. The same holds in 1 more place'
