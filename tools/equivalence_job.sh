# Shell functions that both equivalence scripts source: the job folder, and the run with its verdict

# new_job_folder WORK: a clean folder for eqcheck, which refuses paths through symbolic links and inputs in
# its own folder; prints the resolved path
new_job_folder() {
    local work
    work=$(realpath -m "$1")
    if [ -e "$work" ] && [ ! -f "$work/.equivalence" ]; then
        echo "$work exists and is no earlier equivalence folder; not removing it" >&2
        return 2
    fi
    rm -rf "$work"
    mkdir -p "$work/in"
    touch "$work/.equivalence"
    echo "$work"
}

# job_settings THREADS BUDGET_S: the lines that every job ends with
job_settings() {
    echo "threads: $1"
    echo "budget_wall_s: $2"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
}

# run_job WORK WHAT: runs WORK/job.yaml; only exit 0 is a pass
run_job() {
    local status=0
    cd "$1"
    eqcheck --config job.yaml > result.txt 2>&1 || status=$?
    tail -20 result.txt
    if [ $status -ne 0 ]; then
        echo "equivalence of $2 not proved (eqcheck exit $status)"
    fi
    return $status
}
