# Sourced by flow/reports.tcl. laypnr's report_failing_paths splits each late path into logic,
# wire and clock skew, which the reports use to name the cause of the worst paths.
foreach scene {func_slow shift_slow} {
    report_failing_paths -format tsv -scene $scene -slack_max 1.0 -max_count 10 -file $reports/${scene}_path_causes.tsv
}
