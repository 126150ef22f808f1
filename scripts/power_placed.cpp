#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Bench main with a SAIF of the whole run, from time 0 to the bench's
// $finish, in the file that +saif=FILE names. What is traced is chosen when
// the model is built: a dumpvars filter trips an assertion in the SAIF writer.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "kabru_tb"}};

    const std::string file_arg = context->commandArgsPlusMatch("saif=");
    if (file_arg.empty()) {
        std::fprintf(stderr, "ERROR: +saif=FILE is needed\n");
        return 2;
    }
    const std::string file = file_arg.substr(6);
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.open(file.c_str());

    while (!context->gotFinish()) {
        bench->eval();
        saif.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "ERROR: the bench ran out of events before $finish\n");
        saif.close();
        return 3;
    }
    bench->final();
    saif.close();
    std::printf("SAIF %s to time %lu\n", file.c_str(), (unsigned long)context->time());
    return 0;
}
