#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

/* The kit's flip-flop models have zero clock-to-Q path delays. In a zero-delay
   simulation a register whose clock passes more buffers than its neighbour's
   then samples the neighbour's new Q and a scan chain skips bits. This sets a
   small delay on every path into Q or Q_N of every flip-flop once the design
   is elaborated, which needs iverilog -gspecify. */

static double delay_ns = 0.05;
static int registers;
static int paths;

static int is_flop(const char *master)
{
    return strncmp(master, "sg13g2_", 7) == 0
        && (strncmp(master + 7, "df", 2) == 0 || strncmp(master + 7, "sdf", 3) == 0);
}

static void set_paths(vpiHandle cell)
{
    vpiHandle iterator = vpi_iterate(vpiModPath, cell);
    vpiHandle path;
    int found = 0;

    if (iterator == NULL)
        return;
    while ((path = vpi_scan(iterator)) != NULL) {
        vpiHandle out = vpi_handle(vpiExpr, vpi_handle(vpiModPathOut, path));
        const char *name = vpi_get_str(vpiName, out);
        s_vpi_time times[2];
        s_vpi_delay delays;

        if (strcmp(name, "Q") != 0 && strcmp(name, "Q_N") != 0)
            continue;
        memset(&delays, 0, sizeof delays);
        times[0].type = times[1].type = vpiScaledRealTime;
        times[0].real = times[1].real = delay_ns;
        delays.da = times;
        delays.no_of_delays = 2;
        delays.time_type = vpiScaledRealTime;
        vpi_put_delays(path, &delays);
        paths++;
        found = 1;
    }
    registers += found;
}

static void walk(vpiHandle scope)
{
    vpiHandle iterator = vpi_iterate(vpiModule, scope);
    vpiHandle module;

    if (iterator == NULL)
        return;
    while ((module = vpi_scan(iterator)) != NULL) {
        if (is_flop(vpi_get_str(vpiDefName, module)))
            set_paths(module);
        else
            walk(module);
    }
}

static PLI_INT32 apply(p_cb_data data)
{
    s_vpi_vlog_info info;
    int index;

    (void)data;
    if (vpi_get_vlog_info(&info)) {
        for (index = 0; index < info.argc; index++) {
            if (strncmp(info.argv[index], "+register_delay_ns=", 19) == 0)
                delay_ns = atof(info.argv[index] + 19);
        }
    }
    walk(NULL);
    vpi_printf("REGISTER DELAY %.3f ns on %d paths of %d registers\n", delay_ns, paths, registers);
    return 0;
}

static void setup(void)
{
    s_cb_data callback;

    memset(&callback, 0, sizeof callback);
    callback.reason = cbEndOfCompile;
    callback.cb_rtn = apply;
    vpi_register_cb(&callback);
}

void (*vlog_startup_routines[])(void) = {setup, NULL};
