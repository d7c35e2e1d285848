// =============================================================================
// saif_main.cpp    Bench driver writing the run's activity as SAIF
// =============================================================================

#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get()}};

    // +saif=FILE names the activity file
    std::string path = context->commandArgsPlusMatch("saif=");
    if (path.empty()) {
        VL_PRINTF("BENCH FAIL no +saif=FILE given\n");
        return 2;
    }
    path = path.substr(std::string("+saif=").size());
    VerilatedSaifC trace;
    bench->trace(&trace, 99);
    trace.open(path.c_str());

    while (!context->gotFinish()) {
        bench->eval();
        trace.dump(context->time());
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }

    bench->final();
    trace.close();
    return context->gotFinish() ? 0 : 3;
}
